// Input link packet parser

module link_rx_parser (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_device,

    input  logic        column_valid,
    input  logic [63:0] column_data,
    input  logic        column_start,
    input  logic        column_end,
    input  logic        column_payload,
    input  logic        link_up,
    input  logic        sram_in_reset,

    output logic        push_valid,
    input  logic        push_ready,
    output logic [2:0]  push_tag,
    output logic [71:0] push_code,

    output logic        crc_error_event,
    output logic        sequence_gap_event,
    output logic        header_offered,
    output logic        header_refused
);

    // Record tags
    localparam logic [2:0] LIST_HDR   = 3'd0;
    localparam logic [2:0] LIST_WORD  = 3'd1;
    localparam logic [2:0] LIST_DONE  = 3'd2;
    localparam logic [2:0] GLYPH_HDR  = 3'd3;
    localparam logic [2:0] GLYPH_WORD = 3'd4;
    localparam logic [2:0] GLYPH_DONE = 3'd5;
    localparam logic [2:0] POISON     = 3'd6;

    // Packet states
    localparam logic [2:0] OUTSIDE = 3'd0;
    localparam logic [2:0] HEADER  = 3'd1;
    localparam logic [2:0] PAYLOAD = 3'd2;
    localparam logic [2:0] CHECK   = 3'd3;
    localparam logic [2:0] END     = 3'd4;

    // Open stream kinds
    localparam logic [1:0] NONE  = 2'd0;
    localparam logic [1:0] LIST  = 2'd1;
    localparam logic [1:0] GLYPH = 2'd2;

    // Take the column class from the deskew, and step the state a cycle after the column arrives; the deskew
    // holds a column for at least two cycles
    logic is_start, is_end, is_data, stepping;

    assign is_start = column_start;
    assign is_end   = column_end;
    assign is_data  = column_payload;

    tmr_reg #(.WIDTH(1)) stepping_reg (.clk, .rst, .d(column_valid), .q(stepping));

    // Protected state
    logic [2:0]  state, state_next;
    logic [7:0]  words_left, words_left_next;
    logic        starts, starts_next, lists, lists_next, glyphs, glyphs_next;
    logic        first_word, first_word_next;
    logic        crc_good, crc_good_next;
    logic        sequence_match, sequence_match_next;
    logic [1:0]  stream, stream_next;
    logic [18:0] remaining, remaining_next;
    logic        last_seen, last_seen_next;
    logic [15:0] expected, expected_next;
    logic        sequence_known, sequence_known_next;
    logic        poison_pending, poison_pending_next;

    // The packet type is kept as three flags: a start packet, a list packet, a glyph-load packet
    tmr_reg #(.WIDTH(3 + 8 + 3 + 1 + 1 + 1)) packet_reg (
        .clk, .rst,
        .d({state_next, words_left_next, starts_next, lists_next, glyphs_next, first_word_next, crc_good_next,
            sequence_match_next}),
        .q({state, words_left, starts, lists, glyphs, first_word, crc_good, sequence_match})
    );

    // Start with a poison so that whatever the sram side holds open is dropped after a reset
    tmr_reg #(.WIDTH(16 + 1 + 1), .RESET({16'd0, 1'b0, 1'b1})) sequence_reg (
        .clk, .rst,
        .d({expected_next, sequence_known_next, poison_pending_next}),
        .q({expected, sequence_known, poison_pending})
    );

    // Running CRC, datapath. It starts over on every start column, takes the low half of each header and
    // payload column in the cycle the column arrives and the high half in the next, while the deskew still
    // holds the column.
    logic [31:0] crc, crc_updated;
    logic        crc_low, crc_high, crc_restart;

    assign crc_low     = column_valid && is_data && (state == HEADER || state == PAYLOAD);
    assign crc_restart = stepping && is_start;

    // Feed the XOR of the CRC and the data word in as data, with a zero CRC. Each CRC bit feeds exactly the
    // outputs of its data bit, so the result is the same, and every XOR tree takes 32 inputs instead of 64.
    logic [31:0] crc_data;

    assign crc_data = crc ^ (crc_high ? column_data[63:32] : column_data[31:0]);

    crc32_d32 packet_crc (.crc_in(32'd0), .data(crc_data), .crc_out(crc_updated));

    always_ff @(posedge clk) begin
        crc_high <= crc_low;
        if (crc_restart)              crc <= 32'hFFFFFFFF;
        else if (crc_low || crc_high) crc <= crc_updated;
    end

    // Check the list and glyph-load headers, the sequence number and the packet type in the cycle the column
    // arrives
    logic list_header_good, glyph_header_good, sequence_equal, type_starts, type_lists, type_glyphs;

    always_ff @(posedge clk)
        if (column_valid) begin
            logic [19:0] length;
            logic [18:0] count;
            length            = column_data[35:16];
            count             = column_data[36:18];
            list_header_good  <= column_data[63:56] == 8'h4C && column_data[55:36] == '0 &&
                                 length != '0 && length <= 20'd262143;
            glyph_header_good <= column_data[63:56] == 8'h47 && column_data[55:37] == '0 &&
                                 count != '0 && count <= 19'd262144 &&
                                 {2'b0, column_data[17:0]} + {1'b0, count} <= 20'd262144;
            sequence_equal    <= column_data[31:16] == expected;
            type_starts       <= column_data[7:0] == 8'h01 || column_data[7:0] == 8'h03;
            type_lists        <= column_data[7:0] == 8'h01 || column_data[7:0] == 8'h02;
            type_glyphs       <= column_data[7:0] == 8'h03 || column_data[7:0] == 8'h04;
        end

    // Step the packet and stream state for each column
    logic       want_push, poison_now, packet_failed, gap, header_failed;
    logic [2:0] want_tag;

    always_comb begin
        state_next           = state;
        words_left_next      = words_left;
        starts_next          = starts;
        lists_next           = lists;
        glyphs_next          = glyphs;
        first_word_next      = first_word;
        crc_good_next        = crc_good;
        sequence_match_next  = sequence_match;
        stream_next          = stream;
        remaining_next       = remaining;
        last_seen_next       = last_seen;
        expected_next        = expected;
        sequence_known_next  = sequence_known;
        want_push            = 1'b0;
        want_tag             = LIST_WORD;
        poison_now           = 1'b0;
        packet_failed        = 1'b0;
        gap                  = 1'b0;
        header_failed        = 1'b0;

        if (stepping)
            case (state)
                OUTSIDE:
                    if (is_start) state_next = HEADER;
                HEADER:
                    if (is_data) begin
                        starts_next          = type_starts;
                        lists_next           = type_lists;
                        glyphs_next          = type_glyphs;
                        words_left_next      = column_data[15:8];
                        // Compare the sequence now and expect the next number at once; a packet that fails
                        // later forgets the sequence, so the early step is never used then
                        sequence_match_next  = sequence_equal;
                        expected_next        = column_data[31:16] + 16'd1;
                        first_word_next      = 1'b1;
                        last_seen_next       = 1'b0;
                        state_next           = PAYLOAD;
                        // A start packet ends the open stream, a data packet must match it
                        if (stream != NONE &&
                            (type_starts || (type_lists && stream != LIST) || (type_glyphs && stream != GLYPH)))
                            poison_now = 1'b1;
                    end else begin
                        packet_failed = 1'b1;
                    end
                PAYLOAD:
                    if (is_data) begin
                        first_word_next = 1'b0;
                        if (words_left == 8'd0) state_next = CHECK;
                        else words_left_next = words_left - 8'd1;
                        if (first_word && starts && lists) begin
                            if (list_header_good) begin
                                want_push      = 1'b1;
                                want_tag       = LIST_HDR;
                                stream_next    = LIST;
                                remaining_next = column_data[34:16];
                            end else begin
                                header_failed  = 1'b1;
                            end
                        end else if (first_word && starts && glyphs) begin
                            if (glyph_header_good) begin
                                want_push      = 1'b1;
                                want_tag       = GLYPH_HDR;
                                stream_next    = GLYPH;
                                remaining_next = column_data[36:18];
                            end else begin
                                header_failed  = 1'b1;
                            end
                        end else if ((stream == LIST && lists) || (stream == GLYPH && glyphs)) begin
                            if (remaining == '0) begin
                                poison_now = 1'b1;
                            end else begin
                                want_push      = 1'b1;
                                want_tag       = (stream == LIST) ? LIST_WORD : GLYPH_WORD;
                                remaining_next = remaining - 19'd1;
                                if (remaining == 19'd1) last_seen_next = 1'b1;
                            end
                        end
                    end else begin
                        packet_failed = 1'b1;
                    end
                CHECK:
                    if (is_data) begin
                        crc_good_next = column_data[31:0] == ~crc && column_data[63:32] == '0;
                        state_next    = END;
                    end else begin
                        packet_failed = 1'b1;
                    end
                default:
                    if (is_end) begin
                        state_next = OUTSIDE;
                        if (!crc_good) begin
                            packet_failed = 1'b1;
                        end else if (sequence_known && !sequence_match) begin
                            gap = 1'b1;
                        end else if (sequence_known || starts) begin
                            sequence_known_next = 1'b1;
                            if (last_seen && stream != NONE) begin
                                want_push   = 1'b1;
                                want_tag    = (stream == LIST) ? LIST_DONE : GLYPH_DONE;
                                stream_next = NONE;
                            end
                        end
                    end else begin
                        packet_failed = 1'b1;
                    end
            endcase

        // Fail the packet, and take a start column as the start of the next one
        if (packet_failed) begin
            sequence_known_next = 1'b0;
            state_next          = is_start ? HEADER : OUTSIDE;
        end

        // Lose the sequence on a link loss
        if (!link_up) begin
            sequence_known_next = 1'b0;
            state_next          = OUTSIDE;
        end
    end

    // Poison the open stream on any failure, including a push the FIFO refused
    logic push_is_poison, overflow, poison_accepted, poison_stream, drop, push_data, push_poison;

    assign overflow        = push_valid && !push_ready && !push_is_poison;
    assign poison_accepted = push_valid && push_ready && push_is_poison;
    assign poison_stream   = stream != NONE &&
                             (poison_now || packet_failed || gap || !link_up || sram_in_reset || overflow);

    // Drop a record that would pass a waiting poison, which also leaves its stream closed; a poison that the FIFO
    // takes at this edge is no longer waiting. A header is refused while the sram domain is seen in reset.
    logic poison_waiting, header_wanted;

    assign poison_waiting = poison_pending && !poison_accepted;
    assign header_wanted  = want_push && (want_tag == LIST_HDR || want_tag == GLYPH_HDR);
    assign drop           = want_push && (poison_waiting || poison_stream || overflow || sram_in_reset);
    assign push_data      = want_push && !drop;
    assign push_poison    = poison_pending && !push_data && !push_valid;

    assign poison_pending_next = poison_waiting || poison_stream || overflow || drop;

    // Close the stream on a poison or a dropped record
    logic [1:0] stream_after;

    assign stream_after = (poison_stream || drop) ? NONE : stream_next;

    tmr_reg #(.WIDTH(2 + 19 + 1)) stream_reg (
        .clk, .rst,
        .d({stream_after, remaining_next, last_seen_next}),
        .q({stream, remaining, last_seen})
    );

    // Register the push towards the FIFO, encoding the payload
    logic [71:0] encoded;

    (* keep_hierarchy *) secded_enc encoder (.data(column_data), .code(encoded));

    // Load the record every cycle, since only push_valid says whether it counts; done and poison records carry
    // the zero codeword, which is selected after the encoder to keep it off the late poison decision
    always_ff @(posedge clk) begin
        push_tag  <= push_poison ? POISON : want_tag;
        push_code <= (push_poison || want_tag == LIST_DONE || want_tag == GLYPH_DONE) ? 72'd0 : encoded;
    end

    // Only the device reset clears the push register, so that a header that passed or failed its check before
    // a link_rx reset is still judged; the FIFO refuses whatever the register offers during that reset. The
    // offer and the refusal come from the same sampled bits, so a reset that asserts in this clock never gives
    // both.
    logic header_wanted_held, header_dropped, header_failed_held;

    tmr_reg #(.WIDTH(5)) push_reg (
        .clk, .rst(rst_device),
        .d({push_data || push_poison, push_poison, header_wanted, drop, header_failed}),
        .q({push_valid, push_is_poison, header_wanted_held, header_dropped, header_failed_held})
    );

    // Report events. A header offered to the FIFO is judged by the caller, in one registered decision.
    assign crc_error_event    = packet_failed;
    assign sequence_gap_event = gap;
    assign header_offered     = header_wanted_held && !header_dropped;
    assign header_refused     = header_failed_held || (header_wanted_held && header_dropped);

endmodule
