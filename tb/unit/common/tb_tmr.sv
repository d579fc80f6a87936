// Triplicated register, synchronizer and toggle testbench

`timescale 1ns / 1ps

module tb_tmr;

    `include "check.svh"

    logic       clk = 0, other_clk = 0;
    logic       rst = 1, other_rst = 1;
    logic [7:0] d = '0, q;

    always #5 clk = ~clk;
    always #3.71 other_clk = ~other_clk;

    tmr_reg #(.WIDTH(8), .RESET(8'hA5)) dut (.clk, .rst, .d, .q);

    // Toggle source in clk, pulses in other_clk
    logic toggle = 0, pulse;
    int   sent = 0, received = 0;

    toggle_sync pulses (.clk(other_clk), .rst(other_rst), .toggle, .pulse);

    always @(posedge other_clk) if (pulse) received++;

    // Reset synchronizer
    logic async_in = 1, rst_out;
    reset_sync resets (.clk, .rst_in(async_in), .rst_out);

    // Level synchronizer from other_clk into clk
    logic [3:0] level = '0, level_seen;
    tmr_sync #(.WIDTH(4)) levels (.clk, .d(level), .q(level_seen));

    // Count every sample with a reset pulse while the chains are being upset
    logic watch_reset = 0;
    int   reset_glitches = 0;

    always @(clk or rst_out) #0.5 if (watch_reset && rst_out) reset_glitches++;

    task automatic upset_register(input int which, input logic [7:0] mask);
        case (which)
            0: dut.copy0.upset_mask = mask;
            1: dut.copy1.upset_mask = mask;
            default: dut.copy2.upset_mask = mask;
        endcase
    endtask

    function automatic logic [7:0] register_copy(input int which);
        case (which)
            0: return dut.copy0.state;
            1: return dut.copy1.state;
            default: return dut.copy2.state;
        endcase
    endfunction

    task automatic upset_toggle(input int which, input logic [1:0] mask);
        case (which)
            0: pulses.copy0.upset_mask = mask;
            1: pulses.copy1.upset_mask = mask;
            default: pulses.copy2.upset_mask = mask;
        endcase
    endtask

    task automatic upset_reset(input int which, input logic [1:0] mask);
        case (which)
            0: resets.copy0.upset_mask = mask;
            1: resets.copy1.upset_mask = mask;
            default: resets.copy2.upset_mask = mask;
        endcase
    endtask

    task automatic upset_level(input int which, input logic [7:0] mask);
        case (which)
            0: levels.copy0.upset_mask = mask;
            1: levels.copy1.upset_mask = mask;
            default: levels.copy2.upset_mask = mask;
        endcase
    endtask

    function automatic logic [7:0] level_mask(input int which);
        case (which)
            0: return levels.copy0.upset_mask;
            1: return levels.copy1.upset_mask;
            default: return levels.copy2.upset_mask;
        endcase
    endfunction

    function automatic logic [7:0] level_stages(input int which);
        case (which)
            0: return {levels.copy0.sync_async_reg, levels.copy0.meta_async_reg};
            1: return {levels.copy1.sync_async_reg, levels.copy1.meta_async_reg};
            default: return {levels.copy2.sync_async_reg, levels.copy2.meta_async_reg};
        endcase
    endfunction

    initial begin
        @(negedge clk);
        check(q == 8'hA5, "reset value while in reset");
        check(rst_out, "reset synchronizer starts in reset");
        repeat (2) @(negedge clk);
        rst = 0;
        other_rst = 0;

        // Upset each copy through its mask and expect no change at the voter
        $display("upsets in each register copy");
        for (int n = 0; n < 300; n++) begin
            logic [7:0] value, mask;
            value = 8'($urandom);
            mask  = 8'($urandom) | 8'h01;
            d = value;
            upset_register(n % 3, mask);
            @(posedge clk); #1;
            check(register_copy(n % 3) == (value ^ mask), $sformatf("copy %0d flipped at the edge", n % 3));
            check(q == value, $sformatf("upset in copy %0d masked", n % 3));
            check(dut.copy0.upset_mask == '0 && dut.copy1.upset_mask == '0 && dut.copy2.upset_mask == '0,
                  "mask cleared after one edge");
            @(negedge clk);
            @(negedge clk);
            check(register_copy(0) == value && register_copy(1) == value && register_copy(2) == value,
                  "copies agree one cycle after an upset");
        end

        // Send toggles at least ten cycles apart, with an upset in one chain now and then
        $display("toggle synchronizer");
        for (int n = 0; n < 200; n++) begin
            repeat ($urandom_range(10, 30)) @(negedge clk);
            toggle = ~toggle;
            sent++;
            if (n % 7 == 0) begin
                @(negedge other_clk);
                upset_toggle(n % 3, 2'(1 << (n % 2)));
            end
        end
        repeat (20) @(negedge clk);
        check(received == sent, $sformatf("%0d pulses for %0d toggles", received, sent));

        // Upset every flop of the level synchronizer while levels change
        $display("level synchronizer");
        for (int n = 0; n < 240; n++) begin
            logic [3:0] value;
            value = 4'($urandom);
            @(negedge other_clk);
            level = value;
            repeat (3) @(posedge clk);
            #1;
            check(level_seen == value, "level arrives within three edges");
            upset_level(n % 3, 8'(1 << ((n / 3) % 8)));
            @(posedge clk); #1;
            check(level_stages(n % 3) == ({value, value} ^ 8'(1 << ((n / 3) % 8))), "level copy flipped at the edge");
            check(level_mask(n % 3) == '0, "level mask cleared after one edge");
            check(level_seen == value, $sformatf("upset in level copy %0d bit %0d masked", n % 3, (n / 3) % 8));
            @(posedge clk); #1;
            check(level_seen == value, "level holds after the upset leaves the chain");
        end

        // Release the reset synchronizer and count edges
        $display("reset synchronizer");
        @(negedge clk);
        check(rst_out, "reset asserted");
        async_in = 0;
        @(posedge clk); #1;
        check(rst_out, "reset held after one edge");
        @(posedge clk); #1;
        check(!rst_out, "reset released after two edges");

        // Upset each stage of each chain after release and expect no reset pulse
        watch_reset = 1;
        for (int n = 0; n < 60; n++) begin
            @(negedge clk);
            upset_reset(n % 3, 2'(1 << ((n / 3) % 2)));
            repeat (3) @(negedge clk);
        end
        watch_reset = 0;
        check(reset_glitches == 0, $sformatf("%0d samples of a reset pulse from an upset chain", reset_glitches));

        // Upset one chain during release and expect the release on time
        #2 async_in = 1; #0.1;
        check(rst_out, "reset asserted without a clock edge");
        for (int n = 0; n < 3; n++) begin
            @(negedge clk);
            async_in = 0;
            upset_reset(n, 2'b10);
            @(posedge clk); #1;
            check(rst_out, $sformatf("reset held after one edge, chain %0d upset", n));
            @(posedge clk); #1;
            check(!rst_out, $sformatf("reset released after two edges, chain %0d upset", n));
            @(negedge clk);
            async_in = 1;
        end

        finish_test();
    end

endmodule
