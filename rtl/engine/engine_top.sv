// Engine domain

module engine_top #(
    parameter int LANES             = 8,
    parameter int LANE_BUFFER_DEPTH = 1024,
    parameter int UNIT_CYCLES       = 750,
    parameter int CHORD_BITS        = 165,
    parameter int FLATTEN_SCRUB     = 1,
    parameter int STROKE_SCRUB      = 1,
    localparam int LANE_BITS        = LANES > 1 ? $clog2(LANES) : 1
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_device,
    input  logic        rst_lock,

    // Input link status
    input  logic        rx_pll_locked,
    input  logic        rx_aligned,
    input  logic        rx_alive_toggle,
    input  logic        rx_evt_crc_toggle,
    input  logic        rx_evt_seq_toggle,
    input  logic        rx_evt_refused_toggle,
    input  logic        rx_evt_header_toggle,
    input  logic        rst_link_rx,
    input  logic        rst_sram,
    input  logic        sram_header_taken_toggle,
    input  logic        sram_header_left_toggle,

    // SRAM controller
    output logic        rd_req_valid,
    input  logic        rd_req_ready,
    output logic [19:0] rd_req_addr,
    input  logic        rd_resp_valid,
    output logic        rd_resp_ready,
    input  logic [71:0] rd_resp_code,
    input  logic        sram_rst_evt,
    input  logic        sram_scrub_corrected,
    input  logic        sram_scrub_uncorrectable,

    input  logic        bufmsg_valid,
    output logic        bufmsg_ready,
    input  logic [2:0]  bufmsg_kind,
    input  logic [1:0]  bufmsg_buffer,
    input  logic [15:0] bufmsg_frame,
    output logic        grant_valid,
    input  logic        grant_ready,
    output logic        grant_ok,
    output logic [1:0]  grant_buffer,

    // Register port
    input  logic        armed,
    input  logic [15:0] armed_frame,
    output logic        copy_req,
    input  logic        cw_valid,
    output logic        cw_ready,
    input  logic [7:0]  cw_addr,
    input  logic [63:0] cw_data,
    input  logic        cw_uncorrectable,
    output logic        copy_taken,
    output logic        frame_done_evt,
    output logic        frame_done_valid,
    output logic [3:0]  frame_done_cause,
    output logic [31:0] frame_done_edges,
    output logic        frame_active,
    output logic        out_valid,
    output logic        input_up,
    output logic        list_waiting,
    output logic        glyphs_valid,
    output logic        copying,
    output logic        uncorrectable_seen,
    input  logic        ctr_req,
    input  logic [4:0]  ctr_index,
    output logic        ctr_resp_valid,
    output logic [31:0] ctr_resp_data,
    input  logic        ctr_clear,
    input  logic [4:0]  ctr_clear_index,
    input  logic [15:0] watchdog_period,
    input  logic [15:0] frame_time_limit,
    input  logic        shadow_scrub_corrected,
    input  logic        shadow_scrub_uncorrectable,
    input  logic        tx_buffer_corrected,
    input  logic        tx_buffer_uncorrectable,
    output logic        heartbeat,

    // Output link records
    output logic        tx_rec_valid,
    input  logic        tx_rec_ready,
    output logic [1:0]  tx_rec_tag,
    output logic [71:0] tx_rec_code0,
    output logic [71:0] tx_rec_code1,
    input  logic        tx_abort
);

    localparam int EVENTS = 7 + FLATTEN_SCRUB * LANES + STROKE_SCRUB * LANES;

    // Frame control
    logic              frame_start, fetch_done, list_error, fetch_uncorrectable, fetch_corrected;
    logic              lane_uncorrectable, seq_mismatch, frame_drained, flush;
    logic [1:0]        frame_buffer;
    logic [15:0]       frame_number;
    logic [31:0]       frame_edge_count;
    logic [EVENTS-1:0] corrected_evt, uncorrectable_evt;
    logic              style_we;
    logic [7:0]        style_addr;
    logic [63:0]       style_wdata;
    logic              frame_rec_valid, frame_rec_ready;
    logic [1:0]        frame_rec_tag;
    logic [71:0]       frame_rec_code0, frame_rec_code1;

    frame_ctrl #(.EVENTS(EVENTS), .UNIT_CYCLES(UNIT_CYCLES)) control (
        .clk, .rst, .rst_device, .rst_lock,
        .rx_pll_locked, .rx_aligned, .rx_alive_toggle, .rx_evt_crc_toggle, .rx_evt_seq_toggle,
        .rx_evt_refused_toggle, .rx_evt_header_toggle, .rst_link_rx, .rst_sram, .sram_header_taken_toggle,
        .sram_header_left_toggle,
        .bufmsg_valid, .bufmsg_ready, .bufmsg_kind, .bufmsg_buffer, .bufmsg_frame,
        .grant_valid, .grant_ready, .grant_ok, .grant_buffer, .sram_rst_evt,
        .armed, .armed_frame, .copy_req, .cw_valid, .cw_ready, .cw_addr, .cw_data, .cw_uncorrectable,
        .copy_taken, .frame_done_evt, .frame_done_valid, .frame_done_cause, .frame_done_edges,
        .frame_active, .out_valid, .input_up, .list_waiting, .glyphs_valid, .copying,
        .uncorrectable_seen,
        .ctr_req, .ctr_index, .ctr_resp_valid, .ctr_resp_data, .ctr_clear, .ctr_clear_index,
        .watchdog_period, .frame_time_limit,
        .frame_start, .frame_buffer, .frame_number, .fetch_done, .list_error, .fetch_uncorrectable,
        .lane_uncorrectable, .seq_mismatch, .frame_drained, .frame_edge_count,
        .corrected_evt, .uncorrectable_evt, .flush,
        .style_we, .style_addr, .style_wdata,
        .frame_rec_valid, .frame_rec_ready, .frame_rec_tag, .frame_rec_code0, .frame_rec_code1,
        .tx_abort, .heartbeat
    );

    // Display list fetch
    logic         ev_valid, ev_ready;
    logic [2:0]   ev_kind;
    logic [1:0]   ev_segment;
    logic [127:0] ev_data;

    list_fetch fetch (
        .clk, .rst, .flush,
        .frame_start, .frame_buffer, .frame_number, .glyphs_valid,
        .list_error, .fetch_uncorrectable, .fetch_corrected,
        .rd_req_valid, .rd_req_ready, .rd_req_addr,
        .rd_resp_valid, .rd_resp_ready, .rd_resp_code, .sram_rst_evt,
        .ev_valid, .ev_ready, .ev_kind, .ev_segment, .ev_data
    );

    // Dispatch and dash chain
    logic [LANES-1:0]        piece_valid, piece_ready;
    logic [LANES-1:0][139:0] piece_rec;
    logic                    oq_valid, oq_ready;
    logic [LANE_BITS-1:0]    oq_lane;
    logic [15:0]             oq_seq;
    logic                    dash_valid, dash_ready, dash_first;
    logic [LANE_BITS-1:0]    dash_lane;
    logic                    style_uncorrectable, queue_uncorrectable;
    logic                    dispatch_scrub_corrected, dispatch_scrub_uncorrectable;

    dispatch #(.LANES(LANES)) dispatch (
        .clk, .rst, .flush, .frame_start,
        .ev_valid, .ev_ready, .ev_kind, .ev_segment, .ev_data,
        .style_we, .style_addr, .style_wdata,
        .lane_valid(piece_valid), .lane_ready(piece_ready), .lane_rec(piece_rec),
        .oq_valid, .oq_ready, .oq_lane, .oq_seq,
        .dash_valid, .dash_ready, .dash_lane, .dash_first,
        .fetch_done, .style_uncorrectable, .queue_uncorrectable,
        .scrub_corrected(dispatch_scrub_corrected), .scrub_uncorrectable(dispatch_scrub_uncorrectable)
    );

    logic [LANES-1:0]                     chord_valid, chord_ready, stroke_valid, stroke_ready;
    logic [LANES-1:0][CHORD_BITS-1:0]     chord_rec;
    logic [LANES-1:0]                     tail_hold, dash_req_valid, dash_start_valid;
    logic [LANES-1:0][31:0]               dash_start;

    // Offer each record to its stroker lane from the flattening lane's output register. The valid flag and
    // the kind are voted here, so the chord buffer write enable never depends on a plain flop. The lane's
    // ready comes from a register as well, so a record leaves the lane the cycle after the stroker takes it
    // and the next one is offered a cycle later.
    logic [LANES-1:0]       offered, offered_next, released, released_next, offer, stroke_take, chord_dashed;
    logic [LANES-1:0][2:0]  offer_kind, offer_kind_next;
    logic [LANES-1:0][31:0] chord_length;

    tmr_reg #(.WIDTH(5 * LANES)) offer_reg (
        .clk, .rst,
        .d({offered_next, released_next, offer_kind_next}),
        .q({offered, released, offer_kind})
    );

    dispatch_dash_chain #(.LANES(LANES)) dash_chain (
        .clk, .rst, .flush,
        .entry_valid(dash_valid), .entry_ready(dash_ready), .entry_lane(dash_lane), .entry_first(dash_first),
        .chord_valid(offered), .chord_taken(stroke_take), .chord_kind(offer_kind), .chord_dashed,
        .chord_length, .tail_hold,
        .dash_req_valid, .dash_start_valid, .dash_start
    );

    // Lanes
    logic [LANES-1:0]                     buf_valid, buf_ready;
    logic [LANES-1:0][63:0]               buf_word0, buf_word1;
    logic [LANES-1:0]                     stack_uncorrectable, stroke_uncorrectable;
    logic [LANES-1:0][FLATTEN_SCRUB-1:0]  stack_scrub_corrected, stack_scrub_uncorrectable;
    logic [LANES-1:0][STROKE_SCRUB-1:0]   stroke_scrub_corrected, stroke_scrub_uncorrectable;

    for (genvar l = 0; l < LANES; l++) begin : lane
        flatten_lane flatten (
            .clk, .rst, .flush,
            .in_valid(piece_valid[l]), .in_ready(piece_ready[l]), .in_rec(piece_rec[l]),
            .out_valid(chord_valid[l]), .out_ready(chord_ready[l]), .out_rec(chord_rec[l]),
            .stack_uncorrectable(stack_uncorrectable[l]),
            .scrub_corrected(stack_scrub_corrected[l]), .scrub_uncorrectable(stack_scrub_uncorrectable[l])
        );

        // Vote the kind of each new record
        assign offer[l]           = chord_valid[l] && !offered[l] && !released[l];
        assign offer_kind_next[l] = offer[l] ? chord_rec[l][111:109] : offer_kind[l];
        assign chord_dashed[l]    = chord_rec[l][105];
        assign chord_length[l]    = chord_rec[l][31:0];

        // Hold a dashed tail while the dash chain has no room for its length
        assign stroke_valid[l]  = offered[l] && !tail_hold[l];
        assign stroke_take[l]   = stroke_valid[l] && stroke_ready[l];
        assign offered_next[l]  = !flush && (offer[l] || (offered[l] && !stroke_take[l]));
        assign released_next[l] = !flush && stroke_take[l];
        assign chord_ready[l]   = released[l];

        stroke_lane stroke (
            .clk, .rst, .flush,
            .in_valid(stroke_valid[l]), .in_ready(stroke_ready[l]), .in_rec(chord_rec[l]),
            .style_we, .style_addr, .style_wdata,
            .dash_req_valid(dash_req_valid[l]), .dash_start_valid(dash_start_valid[l]), .dash_start(dash_start[l]),
            .buf_valid(buf_valid[l]), .buf_ready(buf_ready[l]),
            .buf_word0(buf_word0[l]), .buf_word1(buf_word1[l]),
            .style_uncorrectable(stroke_uncorrectable[l]),
            .scrub_corrected(stroke_scrub_corrected[l]), .scrub_uncorrectable(stroke_scrub_uncorrectable[l])
        );
    end

    // In-order merge
    logic             edge_valid, edge_ready, merge_uncorrectable;
    logic [71:0]      edge_code0, edge_code1;
    logic [1:0]       merge_scrub_corrected, merge_scrub_uncorrectable;

    lane_merge #(.LANES(LANES), .LANE_BUFFER_DEPTH(LANE_BUFFER_DEPTH)) merge (
        .clk, .rst, .flush, .frame_start,
        .oq_valid, .oq_ready, .oq_lane, .oq_seq,
        .buf_valid, .buf_ready, .buf_word0, .buf_word1,
        .edge_valid, .edge_ready, .edge_code0, .edge_code1,
        .fetch_done, .frame_drained, .frame_edge_count, .seq_mismatch, .merge_uncorrectable,
        .scrub_corrected(merge_scrub_corrected), .scrub_uncorrectable(merge_scrub_uncorrectable)
    );

    // Gather error pulses and register them, since they come from every lane
    logic              lane_uncorrectable_next;
    logic [EVENTS-1:0] corrected_next, uncorrectable_next;

    assign lane_uncorrectable_next = style_uncorrectable || queue_uncorrectable || merge_uncorrectable ||
                                     |stack_uncorrectable || |stroke_uncorrectable;

    assign corrected_next = {tx_buffer_corrected, fetch_corrected, sram_scrub_corrected, shadow_scrub_corrected,
                             dispatch_scrub_corrected, stack_scrub_corrected, stroke_scrub_corrected,
                             merge_scrub_corrected};
    assign uncorrectable_next = {tx_buffer_uncorrectable, 1'b0, sram_scrub_uncorrectable, shadow_scrub_uncorrectable,
                                 dispatch_scrub_uncorrectable, stack_scrub_uncorrectable, stroke_scrub_uncorrectable,
                                 merge_scrub_uncorrectable};

    tmr_reg #(.WIDTH(2 * EVENTS + 1)) event_reg (
        .clk, .rst,
        .d({lane_uncorrectable_next, corrected_next, uncorrectable_next}),
        .q({lane_uncorrectable, corrected_evt, uncorrectable_evt})
    );

    // Register the record port. Frame records go first, so FRAME_START leads the frame's edges and
    // FRAME_END follows them.
    logic        record_valid, record_load;
    logic [1:0]  record_tag;
    logic [71:0] record_code0, record_code1;

    assign record_load     = !record_valid || tx_rec_ready;
    assign frame_rec_ready = record_load && !rst;
    assign edge_ready      = record_load && !rst && !frame_rec_valid;

    tmr_reg #(.WIDTH(3)) record_reg (
        .clk, .rst,
        .d(record_load ? {frame_rec_valid || edge_valid, frame_rec_valid ? frame_rec_tag : 2'd0}
                       : {record_valid, record_tag}),
        .q({record_valid, record_tag})
    );

    always_ff @(posedge clk)
        if (record_load) begin
            record_code0 <= frame_rec_valid ? frame_rec_code0 : edge_code0;
            record_code1 <= frame_rec_valid ? frame_rec_code1 : edge_code1;
        end

    assign tx_rec_valid = record_valid;
    assign tx_rec_tag   = record_tag;
    assign tx_rec_code0 = record_code0;
    assign tx_rec_code1 = record_code1;

endmodule
