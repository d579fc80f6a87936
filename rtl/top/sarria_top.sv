// Stroke engine device top

module sarria_top #(
    parameter int LANES             = 8,
    parameter int LANE_BUFFER_DEPTH = 1024
) (
    // Input link
    input  logic        rx_clk,
    input  logic [7:0]  rx_data,

    // Output link
    output logic        tx_clk,
    output logic [7:0]  tx_data,
    input  logic        tx_refclk,

    // System clock
    input  logic        sys_refclk,

    // SRAM
    inout  wire  [71:0] sram_dq,
    output logic [19:0] sram_a,
    output logic        sram_clk,
    output logic        sram_ce_n,
    output logic        sram_we_n,
    output logic        sram_oe_n,
    output logic        sram_adv_ld_n,

    // Register port
    input  logic        qspi_sck,
    input  logic        qspi_cs_n,
    inout  wire  [3:0]  qspi_io,

    input  logic        reset_n,
    output logic        output_invalid,
    output logic [3:0]  status
);

    // Clocks and resets
    logic clk_sram, clk_engine, clk_reg, clk_sram_pin, sys_locked;
    logic rst_device_in, rst_link_rx_in, rst_link_tx_in, rst_sram, rst_engine, rst_reg;
    logic rst_sram_device, rst_engine_device, rst_engine_lock, rst_reg_device;
    logic [4:0] rst_req;

    top_clocks clocks (
        .sys_refclk, .clk_sram, .clk_engine, .clk_reg, .clk_sram_pin, .locked(sys_locked)
    );

    top_resets resets (
        .reset_n, .sys_locked, .rst_req,
        .clk_sram, .clk_engine, .clk_reg,
        .rst_device_in, .rst_link_rx_in, .rst_link_tx_in, .rst_sram, .rst_engine, .rst_reg, .rst_sram_device,
        .rst_engine_device, .rst_engine_lock, .rst_reg_device
    );

    // Input link
    logic        rx_word_valid, rx_word_ready;
    logic [2:0]  rx_word_tag;
    logic [71:0] rx_word_code;
    logic        rx_pll_locked, rx_aligned, rx_alive_toggle, rx_evt_crc_toggle, rx_evt_seq_toggle;
    logic        rx_evt_refused_toggle, rx_evt_header_toggle, rst_link_rx;
    /* verilator lint_off UNUSEDSIGNAL */
    // The engine forms its own link state from the lock, alignment and alive toggle
    logic        rx_link_up_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    link_rx input_link (
        .rst_in(rst_link_rx_in), .rst_device_in, .rx_clk, .rx_data,
        .sram_clk(clk_sram), .sram_rst(rst_sram),
        .word_valid(rx_word_valid), .word_ready(rx_word_ready), .word_tag(rx_word_tag), .word_code(rx_word_code),
        .pll_locked(rx_pll_locked), .lanes_aligned(rx_aligned), .link_up(rx_link_up_unused),
        .alive_toggle(rx_alive_toggle), .crc_error_toggle(rx_evt_crc_toggle),
        .sequence_gap_toggle(rx_evt_seq_toggle), .refused_toggle(rx_evt_refused_toggle),
        .header_toggle(rx_evt_header_toggle), .rst_out(rst_link_rx)
    );

    // SRAM controller
    logic [71:0] dq_out, dq_release, dq_in;
    logic        rd_req_valid, rd_req_ready, rd_resp_valid, rd_resp_ready, sram_rst_evt;
    logic [19:0] rd_req_addr;
    logic [71:0] rd_resp_code;
    logic        bufmsg_valid, bufmsg_ready, grant_valid, grant_ready, grant_ok;
    logic [2:0]  bufmsg_kind;
    logic [1:0]  bufmsg_buffer, grant_buffer;
    logic [15:0] bufmsg_frame;
    logic        sram_scrub_corrected, sram_scrub_uncorrectable, sram_header_taken_toggle, sram_header_left_toggle;
    /* verilator lint_off UNUSEDSIGNAL */
    // The controller itself holds the link_rx FIFO until the fill is done
    logic        fill_done_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_ctrl sram (
        .clk(clk_sram), .rst(rst_sram), .rst_device(rst_sram_device),
        .sram_a, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_ld_n,
        .sram_dq_out(dq_out), .sram_dq_release(dq_release), .sram_dq_in(dq_in),
        .fill_done(fill_done_unused),
        .rx_word_valid, .rx_word_ready, .rx_word_tag, .rx_word_code,
        .clk_engine, .rst_engine,
        .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_resp_valid, .rd_resp_ready, .rd_resp_code,
        .sram_rst_evt,
        .bufmsg_valid, .bufmsg_ready, .bufmsg_kind, .bufmsg_buffer, .bufmsg_frame,
        .grant_valid, .grant_ready, .grant_ok, .grant_buffer,
        .scrub_corrected_evt(sram_scrub_corrected), .scrub_uncorrectable_evt(sram_scrub_uncorrectable),
        .header_taken_toggle(sram_header_taken_toggle), .header_left_toggle(sram_header_left_toggle)
    );

    top_sram_pads sram_pads (
        .sram_dq, .dq_out, .dq_release, .dq_in, .clk_sram_pin, .sram_clk
    );

    // Register port
    logic [3:0]  qspi_io_in, qspi_io_out, qspi_io_oe;
    logic        armed, copy_req, cw_valid, cw_ready, cw_uncorrectable, copy_taken;
    logic [15:0] armed_frame;
    logic [7:0]  cw_addr;
    logic [63:0] cw_data;
    logic        frame_done_evt, frame_done_valid;
    logic [3:0]  frame_done_cause;
    logic [31:0] frame_done_edges;
    logic        frame_active, out_valid, input_up, list_waiting, glyphs_valid, copying, uncorrectable_seen;
    logic        ctr_req, ctr_resp_valid, ctr_clear;
    logic [4:0]  ctr_index, ctr_clear_index;
    logic [31:0] ctr_resp_data;
    logic [15:0] watchdog_period, frame_time_limit;
    logic        shadow_scrub_corrected, shadow_scrub_uncorrectable;

    top_qspi_pads qspi_pads (.qspi_io, .io_out(qspi_io_out), .io_oe(qspi_io_oe), .io_in(qspi_io_in));

    reg_port registers (
        .clk(clk_reg), .rst(rst_reg), .rst_device(rst_reg_device),
        .qspi_sck, .qspi_cs_n, .qspi_io_in, .qspi_io_out, .qspi_io_oe,
        .rst_req,
        .clk_engine, .rst_engine,
        .armed, .armed_frame, .copy_req, .cw_valid, .cw_ready, .cw_addr, .cw_data, .cw_uncorrectable, .copy_taken,
        .frame_done_evt, .frame_done_valid, .frame_done_cause, .frame_done_edges,
        .frame_active, .out_valid, .input_up, .list_waiting, .glyphs_valid, .copying, .uncorrectable_seen,
        .ctr_req, .ctr_index, .ctr_resp_valid, .ctr_resp_data, .ctr_clear, .ctr_clear_index,
        .watchdog_period, .frame_time_limit,
        .shadow_corrected_evt(shadow_scrub_corrected), .shadow_uncorrectable_evt(shadow_scrub_uncorrectable)
    );

    // Engine
    logic        tx_rec_valid, tx_rec_ready, tx_abort;
    logic [1:0]  tx_rec_tag;
    logic [71:0] tx_rec_code0, tx_rec_code1;
    logic        heartbeat, tx_buffer_corrected, tx_buffer_uncorrectable;

    engine_top #(.LANES(LANES), .LANE_BUFFER_DEPTH(LANE_BUFFER_DEPTH)) engine (
        .clk(clk_engine), .rst(rst_engine), .rst_device(rst_engine_device), .rst_lock(rst_engine_lock),
        .rx_pll_locked, .rx_aligned, .rx_alive_toggle, .rx_evt_crc_toggle, .rx_evt_seq_toggle,
        .rx_evt_refused_toggle, .rx_evt_header_toggle, .rst_link_rx, .rst_sram, .sram_header_taken_toggle,
        .sram_header_left_toggle,
        .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_resp_valid, .rd_resp_ready, .rd_resp_code,
        .sram_rst_evt, .sram_scrub_corrected, .sram_scrub_uncorrectable,
        .bufmsg_valid, .bufmsg_ready, .bufmsg_kind, .bufmsg_buffer, .bufmsg_frame,
        .grant_valid, .grant_ready, .grant_ok, .grant_buffer,
        .armed, .armed_frame, .copy_req, .cw_valid, .cw_ready, .cw_addr, .cw_data, .cw_uncorrectable, .copy_taken,
        .frame_done_evt, .frame_done_valid, .frame_done_cause, .frame_done_edges,
        .frame_active, .out_valid, .input_up, .list_waiting, .glyphs_valid, .copying, .uncorrectable_seen,
        .ctr_req, .ctr_index, .ctr_resp_valid, .ctr_resp_data, .ctr_clear, .ctr_clear_index,
        .watchdog_period, .frame_time_limit, .shadow_scrub_corrected, .shadow_scrub_uncorrectable,
        .tx_buffer_corrected, .tx_buffer_uncorrectable, .heartbeat,
        .tx_rec_valid, .tx_rec_ready, .tx_rec_tag, .tx_rec_code0, .tx_rec_code1, .tx_abort
    );

    // Output link
    logic tx_down, buffer_corrected_toggle, buffer_uncorrectable_toggle;

    link_tx output_link (
        .rst_in(rst_link_tx_in), .rst_device_in, .tx_refclk, .tx_clk, .tx_data,
        .engine_clk(clk_engine), .engine_rst(rst_engine),
        .record_valid(tx_rec_valid), .record_ready(tx_rec_ready), .record_tag(tx_rec_tag),
        .record_code0(tx_rec_code0), .record_code1(tx_rec_code1),
        .out_valid, .frame_active, .input_up, .tx_down, .buffer_corrected_toggle, .buffer_uncorrectable_toggle
    );

    // Bring the link_tx down level into the engine domain through three voted chains
    tmr_sync #(.WIDTH(1)) tx_down_sync (.clk(clk_engine), .d(tx_down), .q(tx_abort));

    // Count the output buffer's errors in the engine domain
    toggle_sync tx_corrected_sync (.clk(clk_engine), .rst(rst_engine), .toggle(buffer_corrected_toggle),
                                   .pulse(tx_buffer_corrected));
    toggle_sync tx_uncorrectable_sync (.clk(clk_engine), .rst(rst_engine), .toggle(buffer_uncorrectable_toggle),
                                       .pulse(tx_buffer_uncorrectable));

    // Status pins
    assign output_invalid = !out_valid;
    assign status         = {heartbeat, uncorrectable_seen, frame_active, input_up};

endmodule
