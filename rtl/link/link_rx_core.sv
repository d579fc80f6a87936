// Input link fabric logic

module link_rx_core #(
    parameter int FIFO_DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_device,
    input  logic [31:0] lane_bits,
    input  logic        pll_locked,

    input  logic        sram_clk,
    input  logic        sram_rst,
    output logic        word_valid,
    input  logic        word_ready,
    output logic [2:0]  word_tag,
    output logic [71:0] word_code,

    output logic        lanes_aligned,
    output logic        link_up,
    output logic        alive_toggle,
    output logic        crc_error_toggle,
    output logic        sequence_gap_toggle,
    output logic        refused_toggle,
    output logic        header_toggle
);

    // Lanes, each pair sharing one decoder in alternate turns
    logic [7:0]  lane_valid, lane_align, lane_k, lane_error, lane_aligned;
    logic [63:0] lane_data;
    logic [79:0] held_code;
    logic        turn;

    tmr_reg #(.WIDTH(1)) turn_reg (.clk, .rst, .d(!turn), .q(turn));

    for (genvar i = 0; i < 8; i++) begin : lane
        logic [7:0] data;
        logic       k, valid_minus, valid_plus, rd_fixed, rd_value, comma;

        link_rx_lane receiver (
            .clk, .rst, .bits(lane_bits[4*i +: 4]),
            .held_code(held_code[10*i +: 10]), .decode_turn(turn == i[0]),
            .decoded_data(data), .decoded_k(k), .decoded_valid_minus(valid_minus),
            .decoded_valid_plus(valid_plus), .decoded_rd_fixed(rd_fixed), .decoded_rd_value(rd_value),
            .decoded_comma(comma),
            .symbol_valid(lane_valid[i]), .symbol_align(lane_align[i]), .symbol_data(lane_data[8*i +: 8]),
            .symbol_k(lane_k[i]), .symbol_error(lane_error[i]), .aligned(lane_aligned[i])
        );

        // Register the held symbol of whichever lane of the pair has the turn, and decode it in the next cycle
        if (i % 2 == 0) begin : pair
            logic [9:0] code;

            always_ff @(posedge clk) code <= turn ? held_code[10*i + 10 +: 10] : held_code[10*i +: 10];

            // Keep the decoder's halves apart, which synthesis maps smaller than the flattened whole
            (* keep_hierarchy *) dec8b10b_lookup lookup (.code, .data, .k);
            (* keep_hierarchy *) dec8b10b_check check (.code, .valid_minus, .valid_plus, .rd_fixed, .rd_value);

            assign comma = code[6:0] == 7'b1111100 || code[6:0] == 7'b0000011;
        end else begin : partner
            assign {data, k, valid_minus, valid_plus, rd_fixed, rd_value, comma} =
                {lane[i - 1].data, lane[i - 1].k, lane[i - 1].valid_minus, lane[i - 1].valid_plus,
                 lane[i - 1].rd_fixed, lane[i - 1].rd_value, lane[i - 1].comma};
        end
    end

    // Line the lanes up into columns
    logic        column_valid, column_start, column_end, column_payload, deskewed;
    logic [63:0] column_data;

    link_rx_deskew deskew (
        .clk, .rst,
        .lane_valid, .lane_align, .lane_data, .lane_k, .lane_error, .lane_aligned,
        .column_valid, .column_data, .column_start, .column_end, .column_payload, .deskewed
    );

    assign lanes_aligned = (&lane_aligned) && deskewed;
    assign link_up       = pll_locked && lanes_aligned;

    // See a reset of the sram domain here, and hold it for 16 cycles after it ends, so that no header enters
    // the FIFO until the engine has counted what the reset lost
    logic       sram_reset_seen, sram_in_reset;
    logic [4:0] sram_hold;

    reset_sync sram_reset_view (.clk, .rst_in(sram_rst), .rst_out(sram_reset_seen));

    tmr_reg #(.WIDTH(5)) sram_hold_reg (
        .clk, .rst,
        .d(sram_reset_seen ? 5'd16 : sram_hold - 5'(sram_hold != 5'd0)),
        .q(sram_hold)
    );

    // Register the view, so the parser's refusal and push decisions take one synchronous level
    tmr_reg #(.WIDTH(1)) sram_view_reg (.clk, .rst, .d(sram_reset_seen || sram_hold != 5'd0), .q(sram_in_reset));

    // Register the link state for the parser, which keeps the lanes' alignment out of its poison decision
    logic link_was_up;

    tmr_reg #(.WIDTH(1)) link_up_reg (.clk, .rst, .d(link_up), .q(link_was_up));

    // Parse packets
    logic        push_valid, push_ready;
    logic [2:0]  push_tag;
    logic [71:0] push_code;
    logic        crc_error_event, sequence_gap_event, header_offered, header_refused;

    link_rx_parser parser (
        .clk, .rst, .rst_device,
        .column_valid, .column_data, .column_start, .column_end, .column_payload,
        .link_up(link_was_up), .sram_in_reset,
        .push_valid, .push_ready, .push_tag, .push_code,
        .crc_error_event, .sequence_gap_event, .header_offered, .header_refused
    );

    // Cross into the sram domain with three copies of the tag, voted on the far side
    logic [2:0] tag0, tag1, tag2;

    fifo_async #(.WIDTH(9 + 72), .DEPTH(FIFO_DEPTH)) crossing (
        .wr_clk(clk), .wr_rst(rst),
        .wr_valid(push_valid), .wr_ready(push_ready), .wr_data({push_tag, push_tag, push_tag, push_code}),
        .rd_clk(sram_clk), .rd_rst(sram_rst),
        .rd_valid(word_valid), .rd_ready(word_ready), .rd_data({tag0, tag1, tag2, word_code})
    );

    tmr_vote #(.WIDTH(3)) tag_vote (.a(tag0), .b(tag1), .c(tag2), .q(word_tag));

    // Decide once per header whether the FIFO took it, and flip either the header or the refusal toggle from
    // that one decision. A link_rx reset makes push_ready fall between edges, so no other flop may judge it.
    // The decision and the refusal flag see only the device reset, so a decision made before a link_rx reset
    // is still reported.
    logic offered, taken, refused_early, header_event, refused_event;

    tmr_reg #(.WIDTH(3)) header_decision_reg (
        .clk, .rst(rst_device),
        .d({header_offered, push_ready, header_refused}),
        .q({offered, taken, refused_early})
    );

    assign header_event  = offered && taken;
    assign refused_event = refused_early || (offered && !taken);

    // Report events and liveness
    link_event crc_error_flag    (.clk, .rst, .rst_device, .event_in(crc_error_event),    .toggle(crc_error_toggle));
    link_event sequence_gap_flag (.clk, .rst, .rst_device, .event_in(sequence_gap_event), .toggle(sequence_gap_toggle));
    link_event refused_flag      (.clk, .rst(rst_device), .rst_device, .event_in(refused_event), .toggle(refused_toggle));

    // Flip for each header the FIFO takes; headers are at least five columns apart, so no hold-off is needed
    tmr_reg #(.WIDTH(1)) header_toggle_reg (.clk, .rst(rst_device), .d(header_toggle ^ header_event), .q(header_toggle));

    logic [5:0] alive_count;

    tmr_reg #(.WIDTH(7)) alive_reg (
        .clk, .rst,
        .d({alive_toggle ^ (alive_count == 6'd63), alive_count + 6'd1}),
        .q({alive_toggle, alive_count})
    );

endmodule
