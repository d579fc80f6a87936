// Register port testbench

`timescale 1ns / 1ps

module tb_reg_port;

    `include "ctrl_check.svh"

    // Clocks and resets
    logic clk = 1'b0, clk_engine = 1'b0;
    logic rst_pin = 1'b0, rst_device = 1'b0, rst_engine = 1'b0;
    logic rst;

    always #10.0  clk        = ~clk;
    always #6.667 clk_engine = ~clk_engine;

    // The register port can reset its own domain, so its request joins the reset synchronizer
    logic [4:0] rst_req;

    reset_sync reg_reset (.clk, .rst_in(rst_pin || rst_req[4]), .rst_out(rst));

    initial begin
        #1;
        rst_pin    = 1'b1;
        rst_device = 1'b1;
        rst_engine = 1'b1;
    end

    // QSPI pins
    logic       qspi_sck, qspi_cs_n;
    logic [3:0] qspi_io_out, qspi_io_oe, host_io, qspi_io_in;
    logic       host_oe;

    assign qspi_io_in = host_oe ? host_io : qspi_io_out;

    qspi_host host (
        .sck(qspi_sck), .cs_n(qspi_cs_n), .io_drive(host_io), .io_drive_oe(host_oe),
        .port_out(qspi_io_out), .port_oe(qspi_io_oe)
    );

    // Engine side
    logic        armed;
    logic [15:0] armed_frame;
    logic        copy_req;
    logic        cw_valid, cw_ready = 1'b1;
    logic [7:0]  cw_addr;
    logic [63:0] cw_data;
    logic        cw_uncorrectable;
    logic        copy_taken = 1'b0;
    logic        frame_done_evt = 1'b0, frame_done_valid = 1'b0;
    logic [3:0]  frame_done_cause = '0;
    logic [31:0] frame_done_edges = '0;
    logic        frame_active = 1'b0, out_valid = 1'b0, input_up = 1'b0, list_waiting = 1'b0;
    logic        glyphs_valid = 1'b0, copying = 1'b0, uncorrectable_seen = 1'b0;
    logic        ctr_req;
    logic [4:0]  ctr_index;
    logic        ctr_resp_valid = 1'b0;
    logic [31:0] ctr_resp_data = '0;
    logic        ctr_clear;
    logic [4:0]  ctr_clear_index;
    logic [15:0] watchdog_period, frame_time_limit;
    logic        shadow_corrected_evt, shadow_uncorrectable_evt;

    reg_port dut (
        .clk, .rst, .rst_device,
        .qspi_sck, .qspi_cs_n, .qspi_io_in, .qspi_io_out, .qspi_io_oe,
        .rst_req,
        .clk_engine, .rst_engine,
        .armed, .armed_frame, .copy_req,
        .cw_valid, .cw_ready, .cw_addr, .cw_data, .cw_uncorrectable, .copy_taken,
        .frame_done_evt, .frame_done_valid, .frame_done_cause, .frame_done_edges,
        .frame_active, .out_valid, .input_up, .list_waiting, .glyphs_valid, .copying, .uncorrectable_seen,
        .ctr_req, .ctr_index, .ctr_resp_valid, .ctr_resp_data, .ctr_clear, .ctr_clear_index,
        .watchdog_period, .frame_time_limit,
        .shadow_corrected_evt, .shadow_uncorrectable_evt
    );

    // Engine stand-in: starts a copy when allowed, in the same cycle that armed is seen, as frame_ctrl does
    logic        start_enable = 1'b0;
    logic        start_with_withdraw = 1'b0;
    logic        copy_running = 1'b0;
    logic [63:0] copied [256];
    int          copied_words = 0;
    int          copy_order_errors = 0;
    int          copies = 0;
    int          copy_uncorrectable = 0;

    assign copy_req = (start_enable || (start_with_withdraw && dut.withdraw_take)) && armed && !copy_running && !rst_engine;

    always @(posedge clk_engine) begin
        copy_taken <= 1'b0;
        if (copy_req) begin
            copy_running <= 1'b1;
            copied_words <= 0;
            copies++;
        end
        if (cw_valid && cw_ready) begin
            if (!copy_running || cw_addr != 8'(copied_words)) copy_order_errors++;
            if (cw_uncorrectable) copy_uncorrectable++;
            copied[cw_addr] <= cw_data;
            copied_words    <= copied_words + 1;
            if (copied_words == 255) begin
                copy_taken   <= 1'b1;
                copy_running <= 1'b0;
            end
        end
        if (rst_engine) copy_running <= 1'b0;
    end

    // Engine counters
    logic [31:0] counters [32];
    int          clears [32];

    initial for (int i = 0; i < 32; i++) begin
        counters[i] = 32'h1000_0000 + 32'(i * 17);
        clears[i]   = 0;
    end

    // Answer a counter read after a set number of engine clocks; frame_ctrl takes up to 14
    int          counter_delay = 1;
    int          answer_in     = 0;
    logic [4:0]  answer_index;

    always @(posedge clk_engine) begin
        ctr_resp_valid <= 1'b0;
        if (ctr_req) begin
            answer_in    = counter_delay;
            answer_index = ctr_index;
        end
        if (answer_in > 0) begin
            answer_in--;
            if (answer_in == 0) begin
                ctr_resp_valid <= 1'b1;
                ctr_resp_data  <= counters[answer_index];
            end
        end
        if (rst_engine) answer_in = 0;
        if (ctr_clear) clears[ctr_clear_index]++;
    end

    // Reset request pulse widths in reg cycles
    int pulse_length [5];
    int pulse_seen [5];

    always @(posedge clk)
        for (int i = 0; i < 5; i++) begin
            if (rst_req[i]) pulse_length[i]++;
            else if (pulse_length[i] != 0) begin
                pulse_seen[i] = pulse_length[i];
                pulse_length[i] = 0;
            end
        end

    // Helpers
    logic [31:0] value;
    logic [31:0] words[$];

    task automatic reg_cycles(input int n);
        repeat (n) @(posedge clk);
    endtask

    task automatic expect_reg(input logic [15:0] addr, input logic [31:0] wanted, input string what);
        host.read1(addr, value);
        check(value == wanted, $sformatf("%s: register %04h reads %08h, wanted %08h", what, addr, value, wanted));
    endtask

    task automatic frame_done(input logic valid, input logic [3:0] cause, input logic [31:0] edges);
        @(posedge clk_engine);
        frame_done_evt   <= 1'b1;
        frame_done_valid <= valid;
        frame_done_cause <= cause;
        frame_done_edges <= edges;
        @(posedge clk_engine);
        frame_done_evt <= 1'b0;
    endtask

    function automatic logic [15:0] style_addr(input int style, input int word, input int half);
        return 16'h1000 + 16'(8 * style + 2 * word + half);
    endfunction

    // Expected shadow table
    logic [63:0] table_model [256];

    task automatic write_style_half(input int style, input int word, input int half, input logic [31:0] data);
        host.write1(style_addr(style, word, half), data);
        if (half == 0) table_model[4 * style + word][31:0]  = data;
        else           table_model[4 * style + word][63:32] = data;
    endtask

    task automatic wait_copy(input int timeout_cycles);
        int waited = 0;
        while ((copy_running || copies == 0) && waited < timeout_cycles) begin
            @(posedge clk_engine);
            waited++;
        end
    endtask

    int starts_before, refused_runs, withdrawn_runs, same_cycle_runs;

    initial begin
        for (int i = 0; i < 256; i++) table_model[i] = '0;
        repeat (4) @(posedge clk);
        rst_device = 1'b0;
        rst_engine = 1'b0;
        @(posedge clk);
        rst_pin = 1'b0;
        // Select in the first reg cycle after the reset ends
        @(negedge rst);

        $display("reg_port: reset values and access types");
        expect_reg(16'h0000, 32'h5356_4731, "ID after reset, read in the first cycle after reset");
        expect_reg(16'h0001, 32'h0, "CONTROL reset");
        expect_reg(16'h0002, 32'h0, "FRAME_NUMBER reset");
        expect_reg(16'h0003, 32'h0, "STATUS reset");
        expect_reg(16'h0004, 32'd2000, "WATCHDOG_PERIOD reset");
        expect_reg(16'h0005, 32'd1400, "FRAME_TIME_LIMIT reset");
        expect_reg(16'h0006, 32'h0, "RESET_CONTROL reads zero");
        expect_reg(16'h001B, 32'h0, "LAST_FRAME_EDGES reset");
        for (int i = 0; i < 11; i++) expect_reg(16'h0010 + 16'(i), counters[i], $sformatf("counter %0d read", i));
        expect_reg(16'h0007, 32'h0, "unmapped 0007");
        expect_reg(16'h0100, 32'h0, "unmapped 0100");
        expect_reg(16'h1200, 32'h0, "unmapped 1200");
        expect_reg(16'h1000, 32'h0, "style 0 word 0 reset");
        expect_reg(16'h11FF, 32'h0, "style 63 word 3 reset");
        check(watchdog_period == 16'd2000 && frame_time_limit == 16'd1400, "engine sees the reset configuration");

        // Read-only registers ignore writes
        host.write1(16'h0000, 32'hFFFF_FFFF);
        expect_reg(16'h0000, 32'h5356_4731, "ID ignores writes");
        host.write1(16'h001B, 32'hFFFF_FFFF);
        expect_reg(16'h001B, 32'h0, "LAST_FRAME_EDGES ignores writes");
        host.write1(16'h0007, 32'hFFFF_FFFF);
        expect_reg(16'h0007, 32'h0, "unmapped ignores writes");

        // Read-write registers, reserved bits read as zero
        host.write1(16'h0002, 32'hFFFF_1234);
        expect_reg(16'h0002, 32'h0000_1234, "FRAME_NUMBER write");
        host.write1(16'h0004, 32'hABCD_0007);
        expect_reg(16'h0004, 32'h0000_0007, "WATCHDOG_PERIOD write");
        host.write1(16'h0005, 32'h0000_0009);
        expect_reg(16'h0005, 32'h0000_0009, "FRAME_TIME_LIMIT write");
        reg_cycles(20);
        check(watchdog_period == 16'd7 && frame_time_limit == 16'd9, "engine sees the new configuration");

        // Counters clear on any write
        host.write1(16'h0013, 32'h0);
        host.write1(16'h001A, 32'h1234);
        reg_cycles(10);
        check(clears[3] == 1 && clears[10] == 1, "counter writes clear counters 3 and 10");

        // A write cut short and an unknown command change nothing
        host.write_cut(16'h0002, 32'h0000_5555);
        host.bad_command(8'h03);
        expect_reg(16'h0002, 32'h0000_1234, "cut write and unknown command ignored");

        $display("reg_port: status levels and W1C bits");
        frame_active = 1'b1; out_valid = 1'b1; input_up = 1'b1; list_waiting = 1'b1;
        glyphs_valid = 1'b1; copying = 1'b1; uncorrectable_seen = 1'b1;
        reg_cycles(10);
        expect_reg(16'h0003, 32'h0000_03F8, "STATUS levels");
        frame_active = 1'b0; out_valid = 1'b0; list_waiting = 1'b0; copying = 1'b0; glyphs_valid = 1'b0;
        host.write1(16'h0003, 32'h0000_0200);
        reg_cycles(10);
        check(clears[31] == 1, "STATUS bit 9 write clears the engine error flag");
        uncorrectable_seen = 1'b0;

        $display("reg_port: shadow style table");
        write_style_half(0, 0, 0, 32'h1111_0001);
        write_style_half(0, 0, 1, 32'h2222_0002);
        write_style_half(63, 3, 1, 32'hFFFF_EEEE);
        write_style_half(5, 2, 0, 32'h0505_0202);
        expect_reg(style_addr(0, 0, 0), 32'h1111_0001, "style 0 word 0 low");
        expect_reg(style_addr(0, 0, 1), 32'h2222_0002, "style 0 word 0 high");
        expect_reg(style_addr(0, 1, 0), 32'h0, "style 0 word 1 still zero");
        expect_reg(style_addr(63, 3, 0), 32'h0, "style 63 word 3 low half untouched");
        expect_reg(style_addr(63, 3, 1), 32'hFFFF_EEEE, "style 63 word 3 high");
        // A burst write and a burst read
        words.delete();
        for (int i = 0; i < 8; i++) words.push_back(32'hA000_0000 + 32'(i));
        host.write(style_addr(10, 0, 0), words);
        for (int i = 0; i < 8; i++) begin
            if (i % 2 == 0) table_model[40 + i / 2][31:0]  = 32'hA000_0000 + 32'(i);
            else            table_model[40 + i / 2][63:32] = 32'hA000_0000 + 32'(i);
        end
        host.read(style_addr(10, 0, 0), 8, words);
        begin
            int bad = 0;
            for (int i = 0; i < 8; i++) if (words[i] != 32'hA000_0000 + 32'(i)) bad++;
            check(bad == 0, "burst read of style 10");
        end
        host.read(16'h0010, 3, words);
        check(words[0] == counters[0] && words[1] == counters[1] && words[2] == counters[2], "burst read of counters");

        // The counter RAM answers a read up to 14 engine clocks after the request
        counter_delay = 14;
        for (int i = 0; i < 11; i++) expect_reg(16'h0010 + 16'(i), counters[i], $sformatf("slow counter %0d read", i));
        host.read(16'h0010, 11, words);
        begin
            int bad = 0;
            for (int i = 0; i < 11; i++) if (words[i] != counters[i]) bad++;
            check(bad == 0, $sformatf("burst read of slow counters, %0d wrong", bad));
        end
        counter_delay = 1;

        $display("reg_port: RUN, refused writes and the style copy");
        host.write1(16'h0002, 32'h0000_0042);
        host.write1(16'h0001, 32'h1);
        expect_reg(16'h0001, 32'h1, "RUN reads one when armed");
        reg_cycles(10);
        check(armed && armed_frame == 16'h0042, "engine sees armed with the frame number");
        host.write1(style_addr(1, 0, 0), 32'hDEAD_BEEF);
        host.write1(16'h0002, 32'h0000_0099);
        host.write1(16'h0001, 32'h4);
        expect_reg(16'h0003, 32'h0000_0024, "REFUSED set by writes while armed");
        expect_reg(style_addr(1, 0, 0), 32'h0, "refused style write left the table");
        expect_reg(16'h0002, 32'h0000_0042, "refused FRAME_NUMBER write left the number");
        expect_reg(style_addr(0, 0, 0), 32'h1111_0001, "refused CLEAR left the table");
        host.write1(16'h0003, 32'h4);
        expect_reg(16'h0003, 32'h0000_0020, "REFUSED cleared by W1C");
        starts_before = copies;
        start_enable = 1'b1;
        wait_copy(5000);
        start_enable = 1'b0;
        check(copies == starts_before + 1, "one copy");
        check(copy_order_errors == 0 && copy_uncorrectable == 0, "copy words in order and clean");
        begin
            int bad = 0;
            for (int i = 0; i < 256; i++) if (copied[i] != table_model[i]) bad++;
            check(bad == 0, $sformatf("%0d copied style words differ from the shadow table", bad));
        end
        reg_cycles(20);
        expect_reg(16'h0001, 32'h0, "RUN cleared after the copy");
        frame_done(1'b1, 4'd0, 32'd777);
        reg_cycles(20);
        expect_reg(16'h0003, 32'h0000_0023, "DONE and last frame valid");
        expect_reg(16'h001B, 32'd777, "LAST_FRAME_EDGES");
        frame_done(1'b0, 4'd5, 32'd12);
        reg_cycles(20);
        expect_reg(16'h0003, 32'h0000_5021, "DONE, invalid, cause 5");
        host.write1(16'h0003, 32'h1);
        expect_reg(16'h0003, 32'h0000_5020, "DONE cleared by W1C");
        frame_done(1'b1, 4'd0, 32'd1);
        reg_cycles(20);
        host.write1(16'h0001, 32'h1);
        expect_reg(16'h0003, 32'h0000_0022, "setting RUN clears DONE");

        $display("reg_port: WITHDRAW");
        host.write1(16'h0001, 32'h2);
        expect_reg(16'h0001, 32'h0, "WITHDRAW clears RUN before a copy");
        expect_reg(16'h0003, 32'h0000_0022, "WITHDRAW before a copy is not refused");
        reg_cycles(10);
        check(!armed, "engine no longer armed");

        $display("reg_port: WITHDRAW racing the copy request");
        refused_runs    = 0;
        withdrawn_runs  = 0;
        same_cycle_runs = 0;
        for (int delay = 0; delay < 40; delay++) begin
            int  copies_at_start;
            host.write1(16'h0001, 32'h1);
            reg_cycles(10);
            copies_at_start = copies;
            // The WITHDRAW takes effect at its last data clock; enable the engine a set time later
            fork
                host.write1(16'h0001, 32'h2);
                begin
                    wait (dut.write_valid);
                    repeat (delay) @(posedge clk_engine);
                    #1 start_enable = 1'b1;
                end
            join
            reg_cycles(30);
            start_enable = 1'b0;
            if (copies != copies_at_start) wait_copy(5000);
            reg_cycles(30);
            host.read1(16'h0003, value);
            if (copies != copies_at_start) begin
                refused_runs++;
                check(value[2], $sformatf("delay %0d: copy won, WITHDRAW refused", delay));
            end else begin
                withdrawn_runs++;
                check(!value[2], $sformatf("delay %0d: WITHDRAW won, not refused", delay));
            end
            expect_reg(16'h0001, 32'h0, $sformatf("delay %0d: RUN clear after the race", delay));
            host.write1(16'h0003, 32'h4);
        end
        $display("reg_port: WITHDRAW won %0d, copy won %0d, met in one engine cycle %0d",
                 withdrawn_runs, refused_runs, dut_same_cycle);
        check(refused_runs > 0 && withdrawn_runs > 0, "race sweep covers both outcomes");

        // Raise the copy request in exactly the cycle in which the engine side takes the WITHDRAW
        host.write1(16'h0001, 32'h1);
        reg_cycles(10);
        starts_before       = copies;
        start_with_withdraw = 1'b1;
        host.write1(16'h0001, 32'h2);
        reg_cycles(30);
        start_with_withdraw = 1'b0;
        wait_copy(5000);
        reg_cycles(30);
        check(copies == starts_before + 1, "copy request in the WITHDRAW cycle starts the copy");
        expect_reg(16'h0003, 32'h0000_0026, "WITHDRAW in the copy request cycle is refused");
        host.write1(16'h0003, 32'h4);
        check(dut_same_cycle > 0 && same_cycle_copy_won, "copy request wins when both meet in one engine cycle");

        $display("reg_port: CLEAR");
        host.write1(16'h0001, 32'h4);
        expect_reg(style_addr(0, 0, 0), 32'h0, "CLEAR zeroes style 0");
        expect_reg(style_addr(10, 1, 1), 32'h0, "CLEAR zeroes style 10");
        expect_reg(16'h0002, 32'h0, "CLEAR zeroes FRAME_NUMBER");
        for (int i = 0; i < 256; i++) table_model[i] = '0;
        write_style_half(10, 1, 1, 32'h7777_0000);
        expect_reg(style_addr(10, 1, 0), 32'h0, "first write after CLEAR keeps the other half zero");
        expect_reg(style_addr(10, 0, 0), 32'h0, "first write after CLEAR keeps the other words zero");
        expect_reg(style_addr(10, 1, 1), 32'h7777_0000, "first write after CLEAR");
        expect_reg(style_addr(8, 0, 0), 32'h0, "first write after CLEAR keeps style 8 zero");
        expect_reg(style_addr(11, 3, 1), 32'h0, "first write after CLEAR keeps style 11 zero");

        // Write both halves of a word in a cleared group in one burst, and read them back at once
        words.delete();
        words.push_back(32'h1234_5678);
        words.push_back(32'h9ABC_DEF0);
        host.write(style_addr(21, 2, 0), words);
        table_model[4 * 21 + 2] = 64'h9ABC_DEF0_1234_5678;
        host.read(style_addr(21, 1, 1), 3, words);
        check(words[0] == 32'h0 && words[1] == 32'h1234_5678 && words[2] == 32'h9ABC_DEF0,
              "burst write into a cleared group reads back");
        expect_reg(style_addr(20, 0, 0), 32'h0, "burst write into a cleared group keeps style 20 zero");

        $display("reg_port: RESET_CONTROL pulses");
        host.write1(16'h0006, 32'h0000_000F);
        reg_cycles(30);
        for (int i = 0; i < 4; i++) check(pulse_seen[i] == 16, $sformatf("reset pulse %0d lasts %0d cycles", i, pulse_seen[i]));
        expect_reg(16'h0006, 32'h0, "RESET_CONTROL reads zero after a write");

        $display("reg_port: reset of the reg domain by its own request");
        host.write1(16'h0002, 32'h0000_0055);
        host.write1(16'h0001, 32'h1);
        reg_cycles(10);
        check(armed, "armed before the reg reset");
        host.write1(16'h0006, 32'h0000_0010);
        reg_cycles(30);
        check(pulse_seen[4] == 16, $sformatf("reg reset pulse lasts %0d cycles", pulse_seen[4]));
        check(!armed, "reg reset disarms the engine");
        expect_reg(16'h0001, 32'h0, "RUN after the reg reset");
        expect_reg(16'h0002, 32'h0, "FRAME_NUMBER after the reg reset");
        expect_reg(style_addr(10, 1, 1), 32'h0, "style table after the reg reset");
        expect_reg(16'h001B, 32'h0, "LAST_FRAME_EDGES after the reg reset");

        $display("reg_port: engine reset during a copy");
        for (int i = 0; i < 256; i++) table_model[i] = '0;
        write_style_half(2, 0, 0, 32'h0000_0222);
        host.write1(16'h0001, 32'h1);
        reg_cycles(10);
        cw_ready = 1'b0;
        start_enable = 1'b1;
        @(posedge clk_engine);
        wait (copy_running);
        repeat (20) @(posedge clk_engine);
        rst_engine = 1'b1;
        start_enable = 1'b0;
        repeat (5) @(posedge clk_engine);
        check(!armed, "not armed during the engine reset");
        cw_ready = 1'b1;
        @(posedge clk_engine);
        rst_engine = 1'b0;
        start_enable = 1'b1;
        copies = 0;
        // The engine side re-arms after its reset, and the copy starts again from word 0
        wait_copy(5000);
        start_enable = 1'b0;
        check(copies == 1 && copy_order_errors == 0, "copy restarted from word 0 after the engine reset");
        check(copied[8] == 64'h0000_0222, "restarted copy carries the armed styles");
        begin
            int bad = 0;
            for (int i = 0; i < 256; i++) if (copied[i] != table_model[i]) bad++;
            check(bad == 0, $sformatf("%0d words of the restarted copy differ from the shadow table", bad));
        end
        reg_cycles(30);
        expect_reg(16'h0001, 32'h0, "RUN cleared by the restarted copy");
        host.read1(16'h0010, value);
        check(value == counters[0], "counter read after the engine reset");

        $display("reg_port: read timing at 10 MHz, %0d nibbles, launch up to %0.1f ns, setup at least %0.1f ns",
                 host.nibbles_checked, host.worst_launch, host.worst_setup);
        check(host.nibbles_checked > 1000, "read timing checked on many nibbles");
        check(host.launch_errors == 0, "every nibble launched 40 to 60 ns after its rising edge");
        check(host.setup_errors == 0, "every nibble met 25 ns of setup with 15 ns of output delay");
        check(host.drive_errors == 0, "port drives the bus through every read data clock");
        $display("reg_port: slowest register read answered in %0d reg clocks", slowest_read);
        check(late_words == 0, $sformatf("%0d read words not ready at their first nibble", late_words));
        check(slowest_read < 19, $sformatf("slowest register read answered in %0d reg clocks, before the 19-clock timeout",
                                           slowest_read));
        finish_test();
    end

    // Time every register read from request to answer, and count words not ready when launched
    int read_started = 0, read_cycles = 0, slowest_read = 0, late_words = 0, reg_clock = 0;

    always @(posedge clk) begin
        reg_clock++;
        if (dut.read_valid) read_started = reg_clock;
        if (dut.read_done && reg_clock - read_started > slowest_read) slowest_read = reg_clock - read_started;
        if (dut.qspi.load && !dut.qspi.word_ready) late_words++;
    end

    // Watch the engine side decide a WITHDRAW in the cycle of a copy request
    int   dut_same_cycle = 0;
    logic same_cycle_copy_won = 1'b1;

    always @(posedge clk_engine)
        if (dut.withdraw_take && copy_req) begin
            dut_same_cycle++;
            if (dut.withdraw_ok) same_cycle_copy_won = 1'b0;
        end

    initial begin
        #50ms;
        check(1'b0, "time-out");
        finish_test();
    end

endmodule
