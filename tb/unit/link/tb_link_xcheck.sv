// Four-state check of the links after reset, for Icarus

`timescale 1ns / 1ps

module tb_link_xcheck;

    logic        tx_refclk = 0, engine_clk = 0, sram_clk = 0;
    logic        rst_in = 1, engine_rst = 1, sram_rst = 1;
    logic        tx_clk;
    logic [7:0]  tx_data;
    logic        record_ready, tx_down;
    logic        word_valid;
    logic [2:0]  word_tag;
    logic [71:0] word_code;
    logic        pll_locked, lanes_aligned, link_up, alive_toggle, crc_error_toggle, sequence_gap_toggle;
    logic        refused_toggle, header_toggle, rx_in_reset;
    int          passed = 0, failed = 0;

    always #20.0 tx_refclk = ~tx_refclk;
    always #6.667 engine_clk = ~engine_clk;
    always #5.0 sram_clk = ~sram_clk;

    link_tx transmit (
        .rst_in, .rst_device_in(rst_in), .tx_refclk, .tx_clk, .tx_data,
        .engine_clk, .engine_rst, .record_valid(1'b0), .record_ready, .record_tag(2'd0),
        .record_code0(72'd0), .record_code1(72'd0), .out_valid(1'b0), .frame_active(1'b0), .input_up(1'b0), .tx_down
    );

    link_rx receive (
        .rst_in, .rst_device_in(rst_in), .rx_clk(tx_clk), .rx_data(tx_data),
        .sram_clk, .sram_rst, .word_valid, .word_ready(1'b1), .word_tag, .word_code,
        .pll_locked, .lanes_aligned, .link_up, .alive_toggle, .crc_error_toggle, .sequence_gap_toggle,
        .refused_toggle, .header_toggle, .rst_out(rx_in_reset)
    );

    task check_known(input logic value, input string name);
        if ($isunknown(value)) begin
            failed++;
            $display("FAIL: %s is unknown at %0t", name, $time);
        end else begin
            passed++;
        end
    endtask

    initial begin
        #200;
        rst_in = 0;
        engine_rst = 0;
        sram_rst = 0;
        $display("waiting for both links");
        wait (link_up === 1'b1);
        #2000;
        $display("checking outputs for unknown values");
        repeat (200) begin
            @(posedge sram_clk);
            check_known(record_ready, "record_ready");
            check_known(tx_down, "tx_down");
            check_known(tx_clk, "tx_clk");
            for (int i = 0; i < 8; i++) check_known(tx_data[i], "tx_data");
            check_known(word_valid, "word_valid");
            if (word_valid === 1'b1) for (int i = 0; i < 3; i++) check_known(word_tag[i], "word_tag");
            check_known(pll_locked, "pll_locked");
            check_known(lanes_aligned, "lanes_aligned");
            check_known(link_up, "link_up");
            check_known(alive_toggle, "alive_toggle");
            check_known(crc_error_toggle, "crc_error_toggle");
            check_known(sequence_gap_toggle, "sequence_gap_toggle");
            check_known(refused_toggle, "refused_toggle");
            check_known(header_toggle, "header_toggle");
            check_known(rx_in_reset, "rst_out");
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "unknown values after reset");
        $finish;
    end

    initial begin
        #100000;
        $display("FAIL: time-out, link_up %b", link_up);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
