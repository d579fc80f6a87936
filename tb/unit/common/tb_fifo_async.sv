// Dual-clock FIFO testbench

`timescale 1ns / 1ps

module tb_fifo_async;

    `include "check.svh"

    localparam int WIDTH = 32;

    logic             wr_clk = 0, rd_clk = 0;
    logic             wr_rst = 1, rd_rst = 1;
    logic             wr_valid = 0, wr_ready;
    logic [WIDTH-1:0] wr_data = '0;
    logic             rd_valid, rd_ready = 0;
    logic [WIDTH-1:0] rd_data;

    fifo_async #(.WIDTH(WIDTH), .DEPTH(8)) dut (.*);

    // Run two unrelated clocks, swapping which one is faster halfway
    realtime wr_half = 3.889, rd_half = 5.407;
    always #(wr_half) wr_clk = ~wr_clk;
    always #(rd_half) rd_clk = ~rd_clk;

    // Writer with random stalls
    int      written = 0;
    int      flush_mark = 0;
    bit      resets_on = 1, traffic_on = 1;
    int      wr_release_wait = -1, worst_wr_release = 0;

    function automatic logic [WIDTH-1:0] pattern(input int number);
        return {16'(number), ~16'(number)};
    endfunction

    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready) begin
            check(!wr_rst && !rd_rst, "no write accepted while either side is in reset");
            written <= written + 1;
            if (wr_release_wait >= 0) begin
                if (wr_release_wait > worst_wr_release) worst_wr_release <= wr_release_wait;
                wr_release_wait <= -1;
            end
        end else if (wr_release_wait >= 0) begin
            wr_release_wait <= wr_release_wait + 1;
        end
        if (!(wr_valid && !wr_ready)) begin
            wr_valid <= traffic_on && ($urandom_range(9) < 7 || wr_rst);
            wr_data  <= pattern((wr_valid && wr_ready) ? written + 1 : written);
        end else begin
            wr_data  <= pattern(written);
        end
    end

    // Reader with random stalls
    int               read_count = 0, last_read = -1, drops = 0;
    bit               reset_since_read = 0, waiting = 0;
    logic [WIDTH-1:0] waiting_data;

    always @(posedge rd_clk) begin
        // Check that an offered word stays until it is taken, unless a reset empties the FIFO
        if (waiting && !wr_rst && !rd_rst)
            check(rd_valid && rd_data == waiting_data, "offered word held until taken");
        waiting      <= rd_valid && !rd_ready;
        waiting_data <= rd_data;
        if (rd_valid && rd_ready) begin
            int number;
            number = int'(rd_data[31:16]);
            check(!wr_rst && !rd_rst, "no read accepted while either side is in reset");
            check(rd_data[15:0] == ~rd_data[31:16], $sformatf("data intact %h", rd_data));
            if (reset_since_read) begin
                check(number >= (flush_mark & 16'hFFFF) && number > last_read,
                      $sformatf("first word after reset is new: %0d, flushed below %0d", number, flush_mark));
                if (number != last_read + 1) drops++;
            end else begin
                check(number == last_read + 1, $sformatf("word %0d follows %0d", number, last_read));
            end
            last_read        = number;
            reset_since_read = 0;
            read_count++;
        end
        rd_ready <= $urandom_range(9) < 6 || rd_rst;
    end

    // Note the words lost to each reset
    always @(posedge wr_rst or posedge rd_rst) begin
        flush_mark       = written;
        reset_since_read = 1;
    end

    // Reset one side for a few cycles at random times, changing it at the falling edge to keep clear of the
    // checks at the rising edge
    task automatic pulse_wr_reset();
        @(negedge wr_clk);
        wr_rst = 1;
        repeat ($urandom_range(1, 4)) @(negedge wr_clk);
        wr_rst = 0;
        wr_release_wait = 0;
    endtask

    task automatic pulse_rd_reset();
        @(negedge rd_clk);
        rd_rst = 1;
        repeat ($urandom_range(1, 4)) @(negedge rd_clk);
        rd_rst = 0;
    endtask

    initial begin
        repeat (4) @(negedge rd_clk);
        wr_rst = 0;
        rd_rst = 0;

        for (int phase = 0; phase < 2; phase++) begin
            $display("traffic with resets, write clock %s", phase == 0 ? "faster" : "slower");
            for (int n = 0; n < 60; n++) begin
                repeat ($urandom_range(20, 300)) @(posedge wr_clk);
                if ($urandom_range(1) == 0) pulse_wr_reset();
                else pulse_rd_reset();
            end
            repeat (500) @(posedge wr_clk);
            wr_half = 6.113;
            rd_half = 4.271;
        end

        // Drain and check nothing is left behind
        $display("drain");
        traffic_on = 0;
        repeat (200) @(posedge rd_clk);
        check(!rd_valid, "FIFO empty after drain");
        check(last_read == ((written - 1) & 16'hFFFF), $sformatf("last word %0d read of %0d written", last_read, written));
        $display("%0d written, %0d read, %0d gaps at resets, write accepted at most %0d cycles after its reset",
                 written, read_count, drops, worst_wr_release);
        check(read_count > 10000, "enough traffic");
        check(worst_wr_release <= 3, "write accepted within three cycles of the end of its reset");
        finish_test();
    end

endmodule
