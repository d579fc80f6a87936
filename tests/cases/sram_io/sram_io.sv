// SRAM pin timing design

module sram_io (
    input  logic        sys_refclk,
    input  logic        reset_n,

    inout  wire  [71:0] sram_dq,
    output logic [19:0] sram_a,
    output logic        sram_clk,
    output logic        sram_ce_n,
    output logic        sram_we_n,
    output logic        sram_oe_n,
    output logic        sram_adv_ld_n,

    output logic [3:0]  status
);

    // Clocks and resets of the device top
    logic clk_sram, clk_engine, clk_reg, clk_sram_pin, sys_locked;
    logic rst_sram, rst_engine, rst_sram_device;
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the sram and engine domains are present
    logic rst_link_rx_in, rst_link_tx_in, rst_reg, rst_reg_device;
    /* verilator lint_on UNUSEDSIGNAL */

    top_clocks clocks (
        .sys_refclk, .clk_sram, .clk_engine, .clk_reg, .clk_sram_pin, .locked(sys_locked)
    );

    top_resets resets (
        .reset_n, .sys_locked, .rst_req(5'd0),
        .clk_sram, .clk_engine, .clk_reg,
        .rst_link_rx_in, .rst_link_tx_in, .rst_sram, .rst_engine, .rst_reg, .rst_sram_device, .rst_reg_device
    );

    // Link words from a shift register, so that every data bit toggles
    logic [23:0] link_pattern;

    always_ff @(posedge clk_sram)
        if (rst_sram) link_pattern <= 24'h5a5a5a;
        else          link_pattern <= {link_pattern[22:0], link_pattern[23] ^ link_pattern[22] ^ link_pattern[21] ^ link_pattern[16]};

    logic        rx_word_ready;
    logic [2:0]  rx_word_tag;

    assign rx_word_tag = link_pattern[2:0] > 3'd5 ? 3'd1 : link_pattern[2:0];

    // Engine requests, grants and response sum
    logic [15:0] engine_step;
    logic        rd_req_ready, rd_resp_valid, sram_rst_evt, fill_done;
    logic [71:0] rd_resp_code;
    logic        bufmsg_valid, grant_pending, grant_ready;
    logic [2:0]  bufmsg_kind;
    logic [1:0]  bufmsg_buffer;
    logic [15:0] bufmsg_frame;
    logic        scrub_corrected, scrub_uncorrectable;
    logic [3:0]  response_sum;

    always_ff @(posedge clk_engine)
        if (rst_engine) begin
            engine_step   <= '0;
            grant_pending <= 1'b0;
            response_sum  <= '0;
        end else begin
            engine_step   <= engine_step + 1'b1;
            grant_pending <= (grant_pending && !grant_ready) || bufmsg_valid;
            for (int k = 0; k < 4; k++)
                response_sum[k] <= response_sum[k] ^ (rd_resp_valid && ^rd_resp_code[18 * k +: 18]);
        end

    // Controller and pads as the device top connects them
    logic [71:0] dq_out, dq_release, dq_in;

    sram_ctrl sram (
        .clk(clk_sram), .rst(rst_sram), .rst_device(rst_sram_device),
        .sram_a, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_ld_n,
        .sram_dq_out(dq_out), .sram_dq_release(dq_release), .sram_dq_in(dq_in),
        .fill_done,
        .rx_word_valid(1'b1), .rx_word_ready, .rx_word_tag, .rx_word_code({3{link_pattern}}),
        .clk_engine, .rst_engine,
        .rd_req_valid(engine_step[0]), .rd_req_ready, .rd_req_addr({engine_step, engine_step[15:12]}),
        .rd_resp_valid, .rd_resp_ready(1'b1), .rd_resp_code,
        .sram_rst_evt,
        .bufmsg_valid, .bufmsg_ready(1'b1), .bufmsg_kind, .bufmsg_buffer, .bufmsg_frame,
        .grant_valid(grant_pending), .grant_ready, .grant_ok(bufmsg_frame[0]), .grant_buffer(bufmsg_buffer),
        .scrub_corrected_evt(scrub_corrected), .scrub_uncorrectable_evt(scrub_uncorrectable)
    );

    top_sram_pads sram_pads (
        .sram_dq, .dq_out, .dq_release, .dq_in, .clk_sram_pin, .sram_clk
    );

    // Status pins, each from its own domain
    logic [2:0] engine_status;
    logic       sram_status;

    always_ff @(posedge clk_engine)
        engine_status <= {^response_sum ^ rd_req_ready, scrub_corrected ^ scrub_uncorrectable ^ sram_rst_evt,
                          ^bufmsg_kind ^ ^bufmsg_frame};

    always_ff @(posedge clk_sram)
        sram_status <= fill_done ^ rx_word_ready;

    assign status = {engine_status, sram_status};

endmodule
