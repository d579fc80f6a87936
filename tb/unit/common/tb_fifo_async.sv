// Dual-clock FIFO testbench

`timescale 1ns / 100fs

module tb_fifo_async;

    `include "check.svh"

    localparam int WIDTH = 64;
    localparam int DEPTH = 8;

    logic             wr_clk = 0, rd_clk = 0;
    logic             wr_rst = 1, rd_rst = 1;
    logic             wr_valid = 0, wr_ready;
    logic [WIDTH-1:0] wr_data = '0;
    logic             rd_valid, rd_ready = 0;
    logic [WIDTH-1:0] rd_data;

    fifo_async #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (.*);

    // Run two unrelated clocks, swapping which one is faster halfway. Every half period is a whole number of
    // picoseconds, and the resets move half a picosecond off that grid, so no reset edge meets a clock edge.
    realtime wr_half = 3.889, rd_half = 5.407;

    always #(wr_half) wr_clk = ~wr_clk;
    always #(rd_half) rd_clk = ~rd_clk;

    function automatic realtime off_grid(input realtime moment);
        return $floor(moment * 1000.0) / 1000.0 + 0.0005;
    endfunction

    task automatic wait_until(input realtime moment);
        #(moment - $realtime);
    endtask

    // Word n carries n and its complement
    function automatic logic [WIDTH-1:0] pattern(input int number);
        return {32'(number), ~32'(number)};
    endfunction

    // Edge counts after each reset edge, -1 when not counting
    int wr_own_fall_edges   = -1;
    int rd_rise_wr_edges    = -1;
    int rd_fall_wr_edges    = -1;
    int rd_own_fall_edges   = -1;
    int wr_rise_rd_edges    = -1;
    int wr_fall_rd_edges    = -1;

    // Writer with random stalls. A word is offered throughout each reset, so the first edge after it finds one.
    int      written = 0, write_percent = 70, window_writes = 0;
    int      worst_own_release = 0, worst_other_release = 0;
    bit      manual_writes = 0, other_release_seen = 0;
    realtime wr_edge_time = -1.0, last_accept = -1.0;

    always @(posedge wr_clk) begin
        wr_edge_time = $realtime;
        if (wr_own_fall_edges >= 0) wr_own_fall_edges++;
        if (rd_rise_wr_edges >= 0)  rd_rise_wr_edges++;
        if (rd_fall_wr_edges >= 0)  rd_fall_wr_edges++;

        // Check the write side's reset windows: its own reset and two edges after it, and a read-side reset
        // from the fourth write edge after it rises to the second after it falls
        if (wr_rst || wr_own_fall_edges inside {[1:2]})
            check(!wr_ready, "wr_ready low during the write reset and the two edges after it");
        if ((rd_rst && rd_rise_wr_edges >= 4) || rd_fall_wr_edges inside {[1:2]})
            check(!wr_ready, $sformatf("wr_ready low at write edge %0d of a read reset", rd_rise_wr_edges));

        // Check the release: the third edge after the write reset, the third or fourth after a read reset
        if (wr_own_fall_edges == 3) begin
            check(wr_ready, "write taken at the third edge after the write reset");
            wr_own_fall_edges = -1;
        end
        if (rd_fall_wr_edges inside {[3:4]}) begin
            other_release_seen |= wr_ready;
            if (rd_fall_wr_edges == 4) begin
                check(other_release_seen, "write taken by the fourth write edge after a read reset");
                rd_fall_wr_edges = -1;
            end
        end

        if (wr_valid && wr_ready) begin
            if (rd_rst) window_writes++;
            written++;
            last_accept = $realtime;
        end
        if (!manual_writes && !(wr_valid && !wr_ready)) begin
            wr_valid <= $urandom_range(99) < write_percent || wr_rst || rd_rst;
            wr_data  <= pattern(written);
        end
    end

    // Reader with random stalls. A word may be offered only once and in order, and after a reset only a word
    // written since, except in the read edges before the read side sees a write reset.
    int               read_count = 0, drops = 0, read_percent = 60;
    longint           last_read = -1, floor_number = 0, pending_floor = 0;
    bit               reset_since_read = 0, waiting = 0, manual_reads = 0;
    logic [WIDTH-1:0] waiting_data;
    realtime          rd_edge_time = -1.0, last_take = -1.0;

    always @(posedge rd_clk) begin
        longint number;
        rd_edge_time = $realtime;
        if (rd_own_fall_edges >= 0) rd_own_fall_edges++;
        if (wr_rise_rd_edges >= 0)  wr_rise_rd_edges++;
        if (wr_fall_rd_edges >= 0)  wr_fall_rd_edges++;

        // The read side has seen a write reset by its fourth edge
        if (wr_rise_rd_edges == 4) begin
            if (pending_floor > floor_number) floor_number = pending_floor;
            reset_since_read = 1;
        end

        // Check the read side's reset windows, as for the write side
        if (rd_rst || rd_own_fall_edges inside {[1:2]})
            check(!rd_valid, "rd_valid low during the read reset and the two edges after it");
        if ((wr_rst && wr_rise_rd_edges >= 4) || wr_fall_rd_edges inside {[1:2]})
            check(!rd_valid, $sformatf("rd_valid low at read edge %0d of a write reset", wr_rise_rd_edges));

        // Check that an offered word stays until it is taken, unless a reset empties the FIFO
        if (waiting && !wr_rst && !rd_rst)
            check(rd_valid && rd_data == waiting_data, "offered word held until taken");
        waiting      = rd_valid && !rd_ready;
        waiting_data = rd_data;

        if (rd_valid) begin
            number = longint'(rd_data[63:32]);
            check(rd_data[31:0] == ~rd_data[63:32], $sformatf("data intact %h", rd_data));
            check(number > last_read, $sformatf("word %0d offered after word %0d was taken", number, last_read));
            check(number >= floor_number,
                  $sformatf("stale word %0d offered after a reset, first new word %0d", number, floor_number));
            if (!reset_since_read)
                check(number == last_read + 1, $sformatf("word %0d follows %0d", number, last_read));
        end
        if (rd_valid && rd_ready) begin
            if (reset_since_read && number != last_read + 1) drops++;
            last_read        = number;
            last_take        = $realtime;
            reset_since_read = 0;
            read_count++;
        end
        if (!manual_reads) rd_ready <= $urandom_range(99) < read_percent || rd_rst || wr_rst;
    end

    // Let each handshake change only at its own clock edge, or as its own reset asserts
    bit      watching = 0;
    int      wr_ready_changes = 0, rd_valid_changes = 0;
    realtime wr_rst_rise = -1.0, rd_rst_rise = -1.0;

    always @(wr_ready)
        if (watching) begin
            wr_ready_changes++;
            check($realtime == wr_edge_time || (!wr_ready && wr_rst && $realtime == wr_rst_rise),
                  $sformatf("wr_ready changed between write edges at %0.4f ns", $realtime));
        end

    always @(rd_valid)
        if (watching) begin
            rd_valid_changes++;
            check($realtime == rd_edge_time || (!rd_valid && rd_rst && $realtime == rd_rst_rise),
                  $sformatf("rd_valid changed between read edges at %0.4f ns", $realtime));
        end

    // Reset one side in mid-traffic, rising at a random point of a cycle of the other side in which that side's
    // handshake is high. A reset lasts three periods of the other clock plus four of its own, the shortest that
    // the FIFO allows, plus up to ten more of its own.
    int cross_while_ready = 0, cross_while_valid = 0;

    task automatic pulse_wr_reset();
        realtime own, other;
        own   = 2.0 * wr_half;
        other = 2.0 * rd_half;
        for (int tries = 0; tries < 40 && !(tries > 0 && rd_valid); tries++) begin
            @(posedge rd_clk);
            wait_until(off_grid($realtime + other * $urandom_range(50, 950) / 1000.0));
        end
        if (rd_valid) cross_while_valid++;
        pending_floor    = written;
        wr_rise_rd_edges = 0;
        wr_rst_rise      = $realtime;
        wr_rst           = 1;
        wait_until(off_grid($realtime + 3.0 * other + 4.0 * own + own * $urandom_range(0, 10000) / 1000.0));
        wr_rst            = 0;
        wr_own_fall_edges = 0;
        wr_fall_rd_edges  = 0;
    endtask

    task automatic pulse_rd_reset();
        realtime own, other;
        own   = 2.0 * rd_half;
        other = 2.0 * wr_half;
        for (int tries = 0; tries < 40 && !(tries > 0 && wr_ready); tries++) begin
            @(posedge wr_clk);
            wait_until(off_grid($realtime + other * $urandom_range(50, 950) / 1000.0));
        end
        if (wr_ready) cross_while_ready++;
        reset_since_read = 1;
        rd_rise_wr_edges = 0;
        rd_rst_rise      = $realtime;
        rd_rst           = 1;
        wait_until(off_grid($realtime + 3.0 * other + 4.0 * own + own * $urandom_range(0, 10000) / 1000.0));
        rd_rst = 0;

        // Words written before the write side saw the reset are lost with the rest
        floor_number       = written;
        rd_own_fall_edges  = 0;
        rd_fall_wr_edges   = 0;
        other_release_seen = 0;
    endtask

    // Measure latency, capacity, the return of a freed entry and, with the faster writer, the rate
    realtime worst_latency = 0.0, worst_free = 0.0;

    task automatic check_figures(input bit write_faster);
        int start_count;

        // Empty the FIFO
        write_percent = 0;
        read_percent  = 100;
        repeat (100) @(posedge rd_clk);
        check(!rd_valid, "FIFO empty before the figures");

        // Write single words and time their arrival
        manual_writes = 1;
        for (int n = 0; n < 20; n++) begin
            realtime arrival;
            @(negedge wr_clk);
            wr_valid = 1;
            wr_data  = pattern(written);
            @(negedge wr_clk);
            wr_valid = 0;
            @(posedge rd_valid);
            arrival = $realtime - last_accept;
            if (arrival > worst_latency) worst_latency = arrival;
            check(arrival <= 10.0 * rd_half + 0.001,
                  $sformatf("word offered %0.3f ns after its write edge, within five read edges", arrival));
            repeat ($urandom_range(3, 12)) @(posedge rd_clk);
        end
        manual_writes = 0;

        // Fill with the reader stopped
        manual_reads = 1;
        @(negedge rd_clk);
        rd_ready = 0;
        start_count        = written;
        write_percent = 100;
        repeat (60) @(posedge wr_clk);
        check(written - start_count == DEPTH + 1, $sformatf("%0d words held, wanted %0d", written - start_count, DEPTH + 1));

        // Take one word and time the write side's view of the freed entry
        begin
            realtime freed;
            @(negedge rd_clk);
            rd_ready = 1;
            @(negedge rd_clk);
            rd_ready = 0;
            @(posedge wr_ready);
            freed = $realtime - last_take;
            if (freed > worst_free) worst_free = freed;
            check(freed <= 6.0 * wr_half + 0.001,
                  $sformatf("freed entry seen %0.3f ns after the take, within three write edges", freed));
        end
        manual_reads = 0;

        // Run one word per read cycle with the reader always ready
        if (write_faster) begin
            read_percent = 100;
            repeat (50) @(posedge rd_clk);
            start_count = read_count;
            repeat (200) @(posedge rd_clk);
            check(read_count - start_count == 200, $sformatf("%0d words in 200 read cycles", read_count - start_count));
        end

        write_percent = 70;
        read_percent  = 60;
    endtask

    initial begin
        #1 watching = 1;
        wait_until(off_grid(45.0));
        wr_rst = 0;
        rd_rst = 0;

        $display("reset lengths: three periods of the other clock plus four to fourteen of the own clock");
        for (int phase = 0; phase < 2; phase++) begin
            $display("traffic with resets, write clock %s", phase == 0 ? "faster" : "slower");
            for (int n = 0; n < 60; n++) begin
                repeat ($urandom_range(20, 300)) @(posedge wr_clk);
                if ($urandom_range(1) == 0) pulse_wr_reset();
                else pulse_rd_reset();
            end
            repeat (500) @(posedge wr_clk);
            if (phase == 0) $display("latency, capacity, freed entry and rate");
            else            $display("latency, capacity and freed entry");
            check_figures(phase == 0);
            wr_half = 6.113;
            rd_half = 4.271;
        end

        // Drain and check nothing is left behind
        $display("drain");
        write_percent = 0;
        read_percent  = 100;
        repeat (200) @(posedge rd_clk);
        check(!rd_valid, "FIFO empty after drain");
        check(last_read == written - 1, $sformatf("last word %0d read of %0d written", last_read, written));
        $display("%0d written, %0d read, %0d gaps at resets, %0d writes taken before the write side saw a read reset",
                 written, read_count, drops, window_writes);
        $display("resets asserted with the other side ready: %0d write resets with rd_valid, %0d read resets with wr_ready",
                 cross_while_valid, cross_while_ready);
        $display("worst latency %0.3f ns, freed entry seen after %0.3f ns", worst_latency, worst_free);
        check(read_count > 10000, "enough traffic");
        check(cross_while_valid >= 40 && cross_while_ready >= 40, "resets asserted while the other handshake was high");
        check(wr_ready_changes > 1000 && rd_valid_changes > 1000, "handshake changes watched");
        finish_test();
    end

    initial begin
        #20ms;
        check(0, "time-out");
        finish_test();
    end

endmodule
