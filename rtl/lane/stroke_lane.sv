// Stroker lane

module stroke_lane (
    input  logic         clk,
    input  logic         rst,
    input  logic         flush,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [164:0] in_rec,

    input  logic         style_we,
    input  logic [7:0]   style_addr,
    input  logic [63:0]  style_wdata,

    output logic         dash_req_valid,
    input  logic         dash_start_valid,
    input  logic [31:0]  dash_start,

    output logic         buf_valid,
    input  logic         buf_ready,
    output logic [63:0]  buf_word0,
    output logic [63:0]  buf_word1,

    output logic         style_uncorrectable,
    output logic         scrub_corrected,
    output logic         scrub_uncorrectable
);

    // Record kinds
    localparam logic [2:0] REC_HEAD  = 3'd0;
    localparam logic [2:0] REC_LEAD  = 3'd1;
    localparam logic [2:0] REC_CHORD = 3'd2;
    localparam logic [2:0] REC_FIRST = 3'd3;
    localparam logic [2:0] REC_TAIL  = 3'd4;
    localparam logic [2:0] REC_CLOSE = 3'd5;

    // Join and cap styles
    localparam logic [1:0] JOIN_MITER = 2'd0;
    localparam logic [1:0] JOIN_ROUND = 2'd1;
    localparam logic [1:0] CAP_ROUND  = 2'd1;
    localparam logic [1:0] CAP_SQUARE = 2'd2;

    // Polygon contexts: which chord, point and sign a join or cap uses
    localparam logic [2:0] CTX_JOIN     = 3'd0;
    localparam logic [2:0] CTX_END      = 3'd1;
    localparam logic [2:0] CTX_START    = 3'd2;
    localparam logic [2:0] CTX_DOT      = 3'd3;
    localparam logic [2:0] CTX_DASH_END = 3'd4;

    // Where the sequencer goes after a join or a cap
    localparam logic [2:0] AFTER_EOP        = 3'd0;
    localparam logic [2:0] AFTER_START      = 3'd1;
    localparam logic [2:0] AFTER_BODY       = 3'd2;
    localparam logic [2:0] AFTER_DASH_BEGIN = 3'd3;
    localparam logic [2:0] AFTER_DASH_LOOP  = 3'd4;
    localparam logic [2:0] AFTER_DASH_BODY  = 3'd5;
    localparam logic [2:0] AFTER_DASH_STEP  = 3'd6;

    // Where a dash entry fetch returns to
    localparam logic FROM_JOIN = 1'b0;
    localparam logic FROM_LOOP = 1'b1;

    // Edge kinds
    localparam logic [1:0] KIND_BODY = 2'd0;
    localparam logic [1:0] KIND_JOIN = 2'd1;
    localparam logic [1:0] KIND_CAP  = 2'd2;

    // Sequencer states, one-hot
    localparam int STATES = 68;

    localparam logic [6:0] FETCH = 7'd0;
    localparam logic [6:0] STYLE_READ = 7'd1;
    localparam logic [6:0] STYLE_WAIT = 7'd2;
    localparam logic [6:0] TAIL = 7'd3;
    localparam logic [6:0] EOP = 7'd4;
    localparam logic [6:0] CHORD1 = 7'd5;
    localparam logic [6:0] CHORD2 = 7'd6;
    localparam logic [6:0] CHORD3 = 7'd7;
    localparam logic [6:0] CHORD4 = 7'd8;
    localparam logic [6:0] CHORD5 = 7'd9;
    localparam logic [6:0] BODY0 = 7'd10;
    localparam logic [6:0] BODY1 = 7'd11;
    localparam logic [6:0] BODY2 = 7'd12;
    localparam logic [6:0] BODY3 = 7'd13;
    localparam logic [6:0] JOIN_P = 7'd14;
    localparam logic [6:0] JOIN_PS = 7'd15;
    localparam logic [6:0] JOIN_PE = 7'd16;
    localparam logic [6:0] JOIN_MV = 7'd17;
    localparam logic [6:0] MITER0 = 7'd18;
    localparam logic [6:0] MITER_N = 7'd19;
    localparam logic [6:0] MITER_N1 = 7'd20;
    localparam logic [6:0] MITER_N2 = 7'd21;
    localparam logic [6:0] MITER_DIV = 7'd22;
    localparam logic [6:0] SEARCH_LOAD = 7'd23;
    localparam logic [6:0] SEARCH_TABLE = 7'd24;
    localparam logic [6:0] SEARCH_TABLE2 = 7'd25;
    localparam logic [6:0] SEARCH_ISSUE = 7'd26;
    localparam logic [6:0] SEARCH_WAIT1 = 7'd27;
    localparam logic [6:0] SEARCH_WAIT2 = 7'd28;
    localparam logic [6:0] SEARCH_DECIDE = 7'd29;
    localparam logic [6:0] SEARCH_DONE = 7'd30;
    localparam logic [6:0] ARC_RUN = 7'd31;
    localparam logic [6:0] ARC_DRAIN = 7'd32;
    localparam logic [6:0] START_BEGIN = 7'd33;
    localparam logic [6:0] CAP_BEGIN = 7'd34;
    localparam logic [6:0] CAP_PS = 7'd35;
    localparam logic [6:0] CAP_PE = 7'd36;
    localparam logic [6:0] SQUARE0 = 7'd37;
    localparam logic [6:0] SQUARE1 = 7'd38;
    localparam logic [6:0] SQUARE2 = 7'd39;
    localparam logic [6:0] SQUARE3 = 7'd40;
    localparam logic [6:0] DOT = 7'd41;
    localparam logic [6:0] DASH_REQUEST = 7'd42;
    localparam logic [6:0] PERIOD_READ = 7'd43;
    localparam logic [6:0] PERIOD_WAIT = 7'd44;
    localparam logic [6:0] PERIOD_DONE = 7'd45;
    localparam logic [6:0] MODULO_SETUP = 7'd46;
    localparam logic [6:0] MODULO = 7'd47;
    localparam logic [6:0] WALK_SETUP = 7'd48;
    localparam logic [6:0] WALK_READ = 7'd49;
    localparam logic [6:0] WALK_WAIT = 7'd50;
    localparam logic [6:0] DASH_BEGIN = 7'd51;
    localparam logic [6:0] DASH_JOIN = 7'd52;
    localparam logic [6:0] DASH_LOOP = 7'd53;
    localparam logic [6:0] DASH_POINT1 = 7'd54;
    localparam logic [6:0] DASH_POINT2 = 7'd55;
    localparam logic [6:0] DASH_POINT3 = 7'd56;
    localparam logic [6:0] DASH_POINT4 = 7'd57;
    localparam logic [6:0] DASH_POINTS = 7'd58;
    localparam logic [6:0] DASH_CAPS = 7'd59;
    localparam logic [6:0] DASH_STEP = 7'd60;
    localparam logic [6:0] DASH_DONE = 7'd61;
    localparam logic [6:0] ENTRY_NEXT = 7'd62;
    localparam logic [6:0] ENTRY_READ = 7'd63;
    localparam logic [6:0] ENTRY_WAIT = 7'd64;
    localparam logic [6:0] SEARCH_SPAN = 7'd65;
    localparam logic [6:0] WALK_DECIDE = 7'd66;
    localparam logic [6:0] RESUME = 7'd67;

    function automatic logic [STATES-1:0] goto(input logic [6:0] index);
        goto = '0;
        goto[index] = 1'b1;
    endfunction

    // ------------------------------------------------------------------
    // Chord buffer
    // ------------------------------------------------------------------

    // Pack a record into two words. A head uses neither the normal nor the
    // length, so its style bits 1:0, attribute and sequence number share
    // those bits.
    logic [127:0] pack;

    assign pack = {in_rec[108:101], in_rec[164:112] | {23'd0, in_rec[100:71]}, in_rec[111:109], in_rec[63:0]};

    /* verilator lint_off UNUSEDSIGNAL */
    // Bits 70:64 of a record are always zero
    logic [6:0] in_rec_unused;
    assign in_rec_unused = in_rec[70:64];
    /* verilator lint_on UNUSEDSIGNAL */

    // Free an entry when its read is issued. The writer cannot reach that
    // entry before the read, because the array reads it in the same cycle.
    // The full and stored flags are kept with the pointers, so that the write
    // enable and the read request are one gate from a voter. A flush empties
    // the buffer by moving the read pointer to the write pointer, which no
    // record moves in that cycle.
    logic [9:0] write_pointer, write_pointer_d, read_pointer, read_pointer_d;
    logic       buffer_write, chord_issue, full, full_d, stored, stored_d;

    tmr_reg #(.WIDTH(22)) pointer_reg (.clk, .rst, .d({write_pointer_d, read_pointer_d, full_d, stored_d}),
                                       .q({write_pointer, read_pointer, full, stored}));

    assign in_ready        = !rst && !flush && !full;
    assign buffer_write    = in_valid && in_ready;
    assign write_pointer_d = write_pointer + 10'(buffer_write);
    assign read_pointer_d  = flush ? write_pointer : read_pointer + 10'(chord_issue);
    assign full_d          = write_pointer_d == {!read_pointer_d[9], read_pointer_d[8:0]};
    assign stored_d        = write_pointer_d != read_pointer_d;

    // Record register and its fields
    logic               record_valid, record_valid_d, record_take;
    logic [127:0]       record;
    logic [2:0]         record_kind;
    logic [3:0]         record_flags;
    logic [5:0]         record_style;
    logic [11:0]        record_attribute;
    logic [15:0]        record_sequence;
    logic signed [17:0] record_nx, record_ny;
    logic [16:0]        record_len;

    assign record_len       = record[119:103];
    assign record_nx        = record[102:85];
    assign record_ny        = record[84:67];
    assign record_kind      = record[66:64];
    assign record_flags     = record[127:124];
    assign record_style     = {record[123:120], record[96:95]};
    assign record_attribute = record[94:83];
    assign record_sequence  = record[82:67];

    // ------------------------------------------------------------------
    // Control state
    // ------------------------------------------------------------------

    logic [STATES-1:0] state, state_n;
    logic [2:0]  rec_kind, rec_kind_n;
    logic [3:0]  head_flags, head_flags_n;
    logic [5:0]  style_index, style_index_n;
    logic [2:0]  ctx, ctx_n, after, after_n;
    logic        entry_return, entry_return_n;
    logic        have_prev, have_prev_n, have_first, have_first_n;
    logic        cross_neg, cross_neg_n, cross_zero, cross_zero_n;
    logic        side, side_n;
    logic [2:0]  step, step_n;
    logic [5:0]  j_prev, j_prev_n, j_c1, j_c1_n;
    logic        exact_prev, exact_prev_n, exact_c1, exact_c1_n;
    logic [7:0]  arc_start, arc_start_n;
    logic [8:0]  span, span_n, walked, walked_n;
    logic [3:0]  arc_valid, arc_valid_n;
    logic        dot_begun, dot_begun_n;
    logic [4:0]  div_count, div_count_n;
    logic        div_second, div_second_n;

    // Dash position: entry index and parity, rest of the entry, rest of the chord
    logic        dashed, dashed_n;
    logic [2:0]  entry, entry_n;
    logic        entry_off, entry_off_n;
    logic [15:0] entry_rest, entry_rest_n;
    logic [16:0] chord_rest, chord_rest_n;
    logic        mid_entry, mid_entry_n, origin, origin_n, pending, pending_n;
    logic        on_at_start, on_at_start_n, start_seen, start_seen_n;
    logic [19:0] period, period_n;

    // Range of a split segment, and an end cap held at a chord end until the
    // next record shows whether the segment ends there
    logic [8:0]  range_index, range_index_n;
    logic        range_final, range_final_n, held, held_n, held_owned, held_owned_n;
    logic        parked, parked_n, repositioning, repositioning_n;
    logic [18:0] piece_position;

    // Style of the current piece
    logic [11:0] width;
    logic [1:0]  join_style, cap_style;
    logic [7:0]  miter_limit;
    logic [3:0]  dash_count;
    logic [27:0] style_q, style_d;
    logic        style_cached, style_cached_d;
    logic [15:0] fetched;
    logic        position_ready, position_ready_d;

    // Vertex stages (selects, operands, saturated vertex) and edge former
    logic [3:0]  select_flags, select_flags_d, operand_flags, operand_flags_d;
    logic        vtx_valid, vtx_valid_d, vtx_first, vtx_first_d, vtx_last, vtx_last_d;
    logic        vtx_eop, vtx_eop_d;
    logic        closing_pending, closing_pending_d, eop_pending, eop_pending_d;
    logic [3:0]  queue_write, queue_write_d, queue_read, queue_read_d;
    logic [3:0]  queue_used, queue_used_d;

    tmr_reg #(.WIDTH(STATES), .RESET(STATES'(1) << FETCH)) state_reg (.clk, .rst, .d(state_n), .q(state));
    tmr_reg #(.WIDTH(3))  rec_kind_reg     (.clk, .rst, .d(rec_kind_n), .q(rec_kind));
    tmr_reg #(.WIDTH(4))  head_flags_reg   (.clk, .rst, .d(head_flags_n), .q(head_flags));
    tmr_reg #(.WIDTH(6))  style_index_reg  (.clk, .rst, .d(style_index_n), .q(style_index));
    tmr_reg #(.WIDTH(7))  context_reg      (.clk, .rst, .d({ctx_n, after_n, entry_return_n}), .q({ctx, after, entry_return}));
    tmr_reg #(.WIDTH(2))  have_reg         (.clk, .rst, .d({have_prev_n, have_first_n}), .q({have_prev, have_first}));
    tmr_reg #(.WIDTH(3))  search_reg       (.clk, .rst, .d(step_n), .q(step));
    tmr_reg #(.WIDTH(9))  arc_reg          (.clk, .rst, .d(walked_n), .q(walked));
    tmr_reg #(.WIDTH(5))  arc_pipe_reg     (.clk, .rst, .d({arc_valid_n, dot_begun_n}), .q({arc_valid, dot_begun}));
    tmr_reg #(.WIDTH(6))  divider_reg      (.clk, .rst, .d({div_count_n, div_second_n}), .q({div_count, div_second}));
    tmr_reg #(.WIDTH(5))  dash_entry_reg   (.clk, .rst, .d({dashed_n, entry_n, entry_off_n}), .q({dashed, entry, entry_off}));
    tmr_reg #(.WIDTH(5))  dash_flag_reg    (.clk, .rst, .d({mid_entry_n, origin_n, pending_n, on_at_start_n, start_seen_n}),
                                            .q({mid_entry, origin, pending, on_at_start, start_seen}));
    tmr_reg #(.WIDTH(14)) range_reg        (.clk, .rst,
                                            .d({range_index_n, range_final_n, held_n, held_owned_n, parked_n, repositioning_n}),
                                            .q({range_index, range_final, held, held_owned, parked, repositioning}));
    tmr_reg #(.WIDTH(28)) style_reg        (.clk, .rst, .d(style_d), .q(style_q));
    tmr_reg #(.WIDTH(1))  style_cached_reg (.clk, .rst, .d(style_cached_d), .q(style_cached));
    tmr_reg #(.WIDTH(1))  position_reg     (.clk, .rst, .d(position_ready_d), .q(position_ready));
    tmr_reg #(.WIDTH(4))  select_reg       (.clk, .rst, .d(select_flags_d), .q(select_flags));
    tmr_reg #(.WIDTH(4))  operand_reg      (.clk, .rst, .d(operand_flags_d), .q(operand_flags));
    tmr_reg #(.WIDTH(4))  vtx_reg          (.clk, .rst, .d({vtx_valid_d, vtx_first_d, vtx_last_d, vtx_eop_d}),
                                            .q({vtx_valid, vtx_first, vtx_last, vtx_eop}));
    tmr_reg #(.WIDTH(2))  edge_reg         (.clk, .rst, .d({closing_pending_d, eop_pending_d}), .q({closing_pending, eop_pending}));
    tmr_reg #(.WIDTH(12)) queue_reg        (.clk, .rst, .d({queue_write_d, queue_read_d, queue_used_d}),
                                            .q({queue_write, queue_read, queue_used}));

    // Compare with a constant bit by bit, which maps to a few LUTs rather than a carry chain
    function automatic logic at_most(input logic [11:0] value, input logic [11:0] limit);
        logic result;
        result = 1'b1;
        for (int i = 0; i < 12; i++)
            result = limit[i] ? (!value[i] || result) : (!value[i] && result);
        return result;
    endfunction

    // Arc step from the width
    function automatic logic [5:0] step_for(input logic [11:0] w);
        if (at_most(w, 12'd20))        return 6'd32;
        else if (at_most(w, 12'd78))   return 6'd16;
        else if (at_most(w, 12'd312))  return 6'd8;
        else if (at_most(w, 12'd1246)) return 6'd4;
        else                           return 6'd2;
    endfunction

    logic [5:0] arc_step;

    // Values computed from plain datapath registers are plain too, because a
    // voter cannot mask an upset in their sources
    always_ff @(posedge clk) begin
        {cross_neg, cross_zero, side}          <= {cross_neg_n, cross_zero_n, side_n};
        {exact_prev, exact_c1}                 <= {exact_prev_n, exact_c1_n};
    end

    // Start the searches and the dot's arc as synchronous resets
    always_ff @(posedge clk) begin
        {j_prev, j_c1}    <= state[SEARCH_LOAD] ? 12'd0 : {j_prev_n, j_c1_n};
        {arc_start, span} <= state[DOT] ? {8'd0, 9'd256} : {arc_start_n, span_n};
    end

    // Clear the rests and the period as synchronous resets, which cost no LUTs
    logic entry_clear, chord_clear, period_clear;

    always_ff @(posedge clk) begin
        entry_rest <= entry_clear ? 16'd0 : entry_rest_n;
        chord_rest <= chord_clear ? 17'd0 : chord_rest_n;
        period     <= period_clear ? 20'd0 : period_n;
    end

    // Register the arc step, which the arcs use long after a style load
    always_ff @(posedge clk) arc_step <= step_for(width);

    assign width       = style_q[11:0];
    assign join_style  = style_q[13:12];
    assign cap_style   = style_q[15:14];
    assign miter_limit = (style_q[23:20] == '0) ? 8'd16 : style_q[23:16];
    assign dash_count  = style_q[27:24];

    logic head_first, head_last, head_closed, head_dashed;

    assign head_first  = head_flags[3];
    assign head_last   = head_flags[2];
    assign head_closed = head_flags[1];
    assign head_dashed = head_flags[0];

    // ------------------------------------------------------------------
    // Chord buffer and style table copy
    // ------------------------------------------------------------------

    // One memory bank holds both, so they share the encoders, the corrector and the scrub walker. The chord
    // buffer takes entries 0 to 511, and style word 4 s + w sits in word 0 of entry 512 + 4 s + w.
    logic         read_enable, read_ready, read_valid, read_uncorrectable, style_issue, style_request;
    logic [9:0]   read_address;
    logic [127:0] read_data;
    logic         write_enable;
    logic [9:0]   write_address;
    logic [127:0] write_data;

    /* verilator lint_off UNUSEDSIGNAL */
    // Corrected words need no action here
    logic         read_corrected;
    /* verilator lint_on UNUSEDSIGNAL */

    // Share the write port. The style copy runs at frame start while the lanes are idle, so it never meets
    // a chord write, and the port takes the style word whenever style_we is high. Word 1 of a style entry is
    // never used, so it takes the record bits as they come rather than a multiplexer.
    assign write_enable  = buffer_write || style_we;
    assign write_address = style_we ? {2'b10, style_addr} : {1'b0, write_pointer[8:0]};
    assign write_data    = {pack[127:64], style_we ? style_wdata : pack[63:0]};

    ram72 #(.DEPTH(1024), .AW(10), .WORDS(2), .BANKS(1)) memory (
        .clk, .rst, .scrub_enable(1'b1),
        .wr_en(write_enable), .wr_addr(write_address), .wr_data(write_data),
        .rd_en(read_enable), .rd_bank(1'b0), .rd_addr(read_address), .rd_ready(read_ready),
        .rd_valid(read_valid), .rd_data(read_data),
        .rd_corrected(read_corrected), .rd_uncorrectable(read_uncorrectable),
        .scrub_corrected, .scrub_uncorrectable
    );

`ifndef SYNTHESIS
    // Check that the style copy never meets a chord write
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk)
        if (!rst)
            assert (!(style_we && buffer_write))
                else $error("style copy meets a chord buffer write");
    /* verilator lint_on SYNCASYNCNET */
`endif

    // Read word 0 of a style, or words 2 and 3 for dash lengths. A style read
    // goes first, and the chord buffer reads ahead whenever the record
    // register is free or being taken and no chord read is in flight.
    logic chord_pending, chord_pending_d, style_pending, style_pending_d, chord_first, chord_first_d;
    logic chord_discard, chord_discard_d, style_discard, style_discard_d, chord_result, style_result;

    tmr_reg #(.WIDTH(6)) read_reg (.clk, .rst,
        .d({chord_pending_d, style_pending_d, chord_first_d, chord_discard_d, style_discard_d, record_valid_d}),
        .q({chord_pending, style_pending, chord_first, chord_discard, style_discard, record_valid}));

    // The memory takes a read only in a cycle with read_ready, which is left
    // out of read_enable to keep the memory's stall off its own read path
    logic style_wanted, chord_wanted;

    assign style_request = state[STYLE_READ] || state[PERIOD_READ] || state[WALK_READ] || state[ENTRY_READ];
    assign style_wanted  = style_request && !style_pending;
    assign chord_wanted  = !style_request && !chord_pending && (!record_valid || record_take)
                           && stored && !flush;
    assign read_enable   = style_wanted || chord_wanted;
    assign style_issue   = style_wanted && read_ready;
    assign chord_issue   = chord_wanted && read_ready;
    assign read_address  = style_request ? {2'b10, style_index, state[STYLE_READ] ? 2'b00 : {1'b1, entry[2]}}
                                         : {1'b0, read_pointer[8:0]};

    // Results leave in issue order, so the older of two reads in flight owns the next one
    assign chord_result = read_valid && chord_pending && (!style_pending || chord_first);
    assign style_result = read_valid && style_pending && !chord_result;

    always_comb begin
        chord_pending_d = (chord_pending && !chord_result) || chord_issue;
        style_pending_d = (style_pending && !style_result) || style_issue;
        chord_first_d   = chord_first;
        if (chord_issue) chord_first_d = !(style_pending && !style_result);
        if (style_issue) chord_first_d = chord_pending && !chord_result;

        // A flush leaves reads in flight, whose results are then dropped
        chord_discard_d = chord_pending_d && (chord_discard || flush);
        style_discard_d = style_pending_d && (style_discard || flush);

        record_valid_d = !flush && ((chord_result && !chord_discard) || (record_valid && !record_take));
    end

    always_ff @(posedge clk)
        if (chord_result) record <= read_data;

    logic style_valid;

    assign style_valid         = style_result && !style_discard;
    assign style_uncorrectable = read_valid && read_uncorrectable && !(chord_result ? chord_discard : style_discard);

    // Dash lengths are used in the cycle they return
    assign fetched = read_data[16 * entry[1:0] +: 16];

    always_comb begin
        style_d        = style_q;
        style_cached_d = style_cached;
        if (style_valid && state[STYLE_WAIT]) begin
            style_d        = {(read_data[27] && read_data[26:24] != '0) ? 4'd8 : read_data[27:24], read_data[23:0]};
            style_cached_d = 1'b1;
        end
        // Any write to the table copy drops the held style
        if ((style_issue && state[STYLE_READ]) || style_we || flush) style_cached_d = 1'b0;
    end

`ifndef SYNTHESIS
    // Check that every style word meets its wait state
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk)
        if (!rst && style_valid)
            assert (state[STYLE_WAIT] || state[PERIOD_WAIT] || state[WALK_WAIT] || state[ENTRY_WAIT])
                else $error("style word returned outside its wait state");
    /* verilator lint_on SYNCASYNCNET */
`endif

    // ------------------------------------------------------------------
    // Chord registers
    // ------------------------------------------------------------------

    logic signed [15:0] cur_ax, cur_ay, cur_bx, cur_by;
    logic signed [17:0] cur_nx, cur_ny;
    logic signed [13:0] cur_ox, cur_oy;
    logic [1:0]         cur_round, prev_round, first_round;
    logic [16:0]        cur_len;
    logic signed [17:0] prev_nx, prev_ny;
    logic signed [13:0] prev_ox, prev_oy;
    logic signed [17:0] first_nx, first_ny;
    logic signed [13:0] first_ox, first_oy;
    logic signed [15:0] start_x, start_y;
    logic [11:0]        attribute;
    logic [15:0]        piece_sequence;

    // Ends of a body or the point of a dash cap
    logic signed [17:0] point1_x, point1_y, point2_x, point2_y;

    // Second chord of a join (c1). A tail loads the current chord with the
    // subpath's first chord, which the closing join and the start cap take
    // as c1, so no chord multiplexer is needed.
    logic signed [17:0] c1_nx, c1_ny;
    logic signed [13:0] c1_ox, c1_oy;
    logic [1:0]         c1_round;

    assign c1_nx    = cur_nx;
    assign c1_ny    = cur_ny;
    assign c1_ox    = cur_ox;
    assign c1_oy    = cur_oy;
    assign c1_round = cur_round;

    // ------------------------------------------------------------------
    // Multiplier pairs
    // ------------------------------------------------------------------

    // Scale pair: a value times the width. Table points enter as magnitudes
    // with their signs, which the vertex stages apply.
    logic               scale_issue;
    logic signed [17:0] scale_a0, scale_a1, scale_a0_n, scale_a1_n;
    logic [1:0]         scale_negative_n, scale_a_negative, scale_p_negative;
    logic signed [12:0] scale_b;
    logic signed [30:0] scale_p0, scale_p1;
    logic signed [13:0] scale_x, scale_y;
    logic               scale_x_negative, scale_y_negative, scale_x_round, scale_y_round;

    // Round half a product to 1/16 pixel, halves up, as the upper bits and a
    // round bit that the vertex stage adds as its carry. The magnitude of a
    // negative table component rounds its halves down instead, so that its
    // negation equals the rounded signed product.
    function automatic logic round_bit(input logic [16:0] low, input logic negative);
        return low[16] && !(negative && low[15:0] == '0);
    endfunction

    // Cross pair: a0 b0 minus or plus a1 b1
    logic               cross_issue, cross_sub_n, cross_sub_op, cross_sub_p;
    logic signed [17:0] cross_a0, cross_b0, cross_a1, cross_b1;
    logic signed [17:0] cross_a0_n, cross_b0_n, cross_a1_n, cross_b1_n;
    logic signed [35:0] cross_p0, cross_p1;
    logic signed [36:0] cross_r;
    logic               cross_is_zero;

    always_ff @(posedge clk) begin
        scale_b <= 13'(width);
        if (scale_issue) begin
            scale_a0         <= scale_a0_n;
            scale_a1         <= scale_a1_n;
            scale_a_negative <= scale_negative_n;
        end
        scale_p0         <= scale_a0 * scale_b;
        scale_p1         <= scale_a1 * scale_b;
        scale_p_negative <= scale_a_negative;
        scale_x          <= scale_p0[30:17];
        scale_y          <= scale_p1[30:17];
        scale_x_round    <= round_bit(scale_p0[16:0], scale_p_negative[1]);
        scale_y_round    <= round_bit(scale_p1[16:0], scale_p_negative[0]);
        scale_x_negative <= scale_p_negative[1];
        scale_y_negative <= scale_p_negative[0];

        if (cross_issue) cross_sub_op <= cross_sub_n;

        // Set the idle operand of each product to one while the pair adds the
        // normals, as a synchronous set rather than a multiplexer input
        if (state[CHORD4])    cross_a0 <= 18'sd1;
        else if (cross_issue) cross_a0 <= cross_a0_n;
        if (state[CHORD3])    cross_b0 <= 18'sd1;
        else if (cross_issue) cross_b0 <= cross_b0_n;
        if (state[CHORD3])    cross_a1 <= 18'sd1;
        else if (cross_issue) cross_a1 <= cross_a1_n;
        if (state[CHORD4])    cross_b1 <= 18'sd1;
        else if (cross_issue) cross_b1 <= cross_b1_n;
        cross_p0    <= cross_a0 * cross_b0;
        cross_p1    <= cross_a1 * cross_b1;
        cross_sub_p <= cross_sub_op;
        cross_r     <= 37'(({37'(cross_p0), 1'b1} + {37'(cross_p1) ^ {37{cross_sub_p}}, cross_sub_p}) >> 1);
    end

    assign cross_is_zero = cross_r == '0;

    // Dash pair: the normal times the distance along the chord
    logic [16:0]        dash_distance, dash_end;
    /* verilator lint_off UNUSEDSIGNAL */
    // The products fit 34 bits. The x point rounds away the low 15 bits, and
    // the y point needs only whether they are zero.
    logic signed [35:0] dash_x_full, dash_y_full;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [18:0]        dash_x_product;
    logic [19:0]        dash_y_product;

    assign dash_x_full = cur_ny * signed'({1'b0, dash_distance});
    assign dash_y_full = cur_nx * signed'({1'b0, dash_distance});

    always_ff @(posedge clk) begin
        dash_distance  <= dash_end;
        dash_x_product <= dash_x_full[33:15];
        dash_y_product <= {dash_y_full[33:15], dash_y_full[14:0] != '0};
    end

    // Unit vector table. The first quadrant is looked up, then swapped and
    // signed for the quadrant of the index.
    logic [7:0]  table_index, table_index_q;
    logic [16:0] table_cos, table_sin, table_x, table_y;
    logic        table_x_negative, table_y_negative;

    stroke_arc_rom arc_rom (.index(table_index_q[5:0]), .cos_value(table_cos), .sin_value(table_sin));

    always_ff @(posedge clk) begin
        table_index_q    <= table_index;
        table_x          <= table_index_q[6] ? table_sin : table_cos;
        table_y          <= table_index_q[6] ? table_cos : table_sin;
        table_x_negative <= table_index_q[7] ^ table_index_q[6];
        table_y_negative <= table_index_q[7];
    end

    // ------------------------------------------------------------------
    // Angle searches
    // ------------------------------------------------------------------

    // Both chords of a join are searched at once, interleaved on the cross
    // pair. A table entry T[64 q + j] is read as the magnitudes (Tx, Ty) of
    // T[j] swapped for odd q, so cross(T, v) is a0 b0 - a1 b1 for even q and
    // a0 b0 + a1 b1 for odd q, with b = (vy, vx), negated for q of 1 and 2.
    // A negated arc end is never searched, because the index of -v is that
    // of v plus 128 and is exact exactly when that of v is.
    function automatic logic [1:0] quadrant_of(input logic signed [17:0] x, input logic signed [17:0] y);
        if (x > 0 && y >= 0)      return 2'd0;
        else if (x <= 0 && y > 0) return 2'd1;
        else if (x < 0 && y <= 0) return 2'd2;
        else                      return 2'd3;
    endfunction

    function automatic logic [5:0] bit_of(input logic [2:0] search_step);
        return (search_step == 3'd0) ? 6'd0 : 6'(6'b100000 >> (search_step - 3'd1));
    endfunction

    logic [1:0] quadrant_prev, quadrant_c1;

    always_ff @(posedge clk)
        if (state[SEARCH_LOAD]) begin
            quadrant_prev <= quadrant_of(prev_nx, prev_ny);
            quadrant_c1   <= quadrant_of(c1_nx, c1_ny);
        end

    // Whether the last cross product passes the search test
    logic [1:0] decide_quadrant;
    logic       search_pass;

    assign decide_quadrant = state[SEARCH_DECIDE] ? quadrant_prev : quadrant_c1;
    assign search_pass     = (decide_quadrant[1] == decide_quadrant[0]) ? !cross_r[36] : (cross_r[36] || cross_is_zero);

    // Arc ends: the first and second search result, each maybe negated
    logic       first_prev, second_prev, first_flip, second_flip, first_exact;
    logic [7:0] index_prev, index_c1, first_index, second_index;

    always_comb begin
        if (ctx == CTX_JOIN) begin
            first_prev  = side;
            second_prev = !side;
            first_flip  = !side;
            second_flip = !side;
        end else begin
            first_prev  = ctx == CTX_END;
            second_prev = ctx == CTX_END;
            first_flip  = ctx == CTX_START;
            second_flip = ctx != CTX_START;
        end
        index_prev   = {quadrant_prev, j_prev};
        index_c1     = {quadrant_c1, j_c1};
        first_index  = (first_prev ? index_prev : index_c1) ^ {first_flip, 7'd0};
        second_index = (second_prev ? index_prev : index_c1) ^ {second_flip, 7'd0};
        first_exact  = first_prev ? exact_prev : exact_c1;
    end

    // ------------------------------------------------------------------
    // Miter and dash divider
    // ------------------------------------------------------------------

    logic signed [19:0] den;
    logic               den_positive, den_large;
    logic signed [19:0] den_n;

    assign den_n = 20'sd65536 + 20'(cross_r >>> 16);

    // Miter limit test ML^2 den >= 2^25 on a multiplier pair of its own, whose
    // operands change only with the style and the join. Only 0 < den < 2^17
    // needs the product, because a larger den always passes (ML is at least 16).
    logic [7:0]  miter_limit_q;
    logic [15:0] miter_square;
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the bits at and above 2^25 are tested
    logic [32:0] miter_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        miter_pass;

    assign miter_product = miter_square * den[16:0];

    // Register the limit before it is squared. A style load is at least
    // seven cycles ahead of the first miter test.
    always_ff @(posedge clk) begin
        miter_limit_q <= miter_limit;
        miter_square  <= miter_limit_q * miter_limit_q;
        miter_pass    <= miter_product[32:25] != '0;
    end

    // Mean normal of the join. The cross pair adds the normals after the dot
    // product, x issued in CHORD3 and y in CHORD4, and both sums are shifted
    // into a pair of registers three cycles later. At the x division's load the
    // pair shifts once more, so that average_low holds y for the second
    // division and the scale pair forms both products on one multiplier.
    logic [3:0]         mean_delay;
    logic               mean_take;
    logic signed [17:0] average_low, average_high;

    assign mean_take = mean_delay[3] || mean_delay[2] || (state[MITER_N2] && !div_second);

    always_ff @(posedge clk) begin
        mean_delay <= {mean_delay[2:0], state[CHORD3]};
        if (mean_take) begin
            average_high <= 18'(cross_r >>> 1);
            average_low  <= average_high;
        end
    end

    // Restoring division, one quotient bit a cycle. The miter divides
    // 2 |N| + den by 2 den in 20 steps, and the dash start takes the position
    // modulo the period in 32 steps.
    logic               div_load, div_load_period, div_step, div_finish;
    logic [31:0]        div_low;
    logic [19:0]        div_rem;
    logic [18:0]        div_quotient;
    logic [19:0]        div_divisor;
    logic               div_negative, div_negative_n;
    logic [17:0]        miter_x, miter_y;
    logic               miter_x_neg, miter_y_neg;

    logic [29:0]        div_numerator;
    logic [20:0]        div_trial;
    /* verilator lint_off UNUSEDSIGNAL */
    // A difference that fits is below the divisor, so its bit 20 is zero
    logic [21:0]        div_difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               div_fits;
    logic [19:0]        div_last;
    logic signed [30:0] div_source;

    // Sum the dash lengths into the period, and during the walk into the
    // entries walked less the rest. The walk starts from the complement of
    // the rest and adds the missing one with its first entry, which is the
    // only one with index 0 because the rest is at most one period. The
    // register is cleared when the walk stops, so the sum then passes each
    // fetched entry length to the entry rest.
    logic        walk_first, walk_stop;
    logic [19:0] period_sum;

    assign walk_first = state[WALK_WAIT] && entry == 3'd0;
    assign walk_stop  = !period[19] && !(period == '0 && origin);
    assign period_sum = 20'(({period, 1'b1} + {4'd0, fetched, walk_first}) >> 1);

    // Take the dash start straight into the divider, which the sequencer
    // tests a cycle later
    logic               position_take, reposition, position_load;
    logic [31:0]        dash_origin;
    logic [18:0]        jump_point;
    logic [18:0]        walk_offset;

    assign dash_req_valid   = state[DASH_REQUEST] && !position_ready;
    assign position_take    = dash_req_valid && dash_start_valid;
    assign position_ready_d = !flush && (position_take || reposition);
    assign position_load    = state[DASH_REQUEST] && position_ready;

    // A range after the first starts its walk a unit before its own positions, and the last range
    // walks again to the end of its segment when that lies before them
    assign jump_point  = {range_index - 9'd1, 10'h3FF};
    assign walk_offset = repositioning ? piece_position : range_index != '0 ? jump_point : 19'd0;

    // The scale pair forms the y product during the x division
    assign div_source      = scale_p0;
    assign div_negative_n  = div_source[30];
    assign div_numerator   = 30'(({29'(div_source ^ {31{div_negative_n}}), div_negative_n, 1'b1}
                                  + {31'(den), div_negative_n}) >> 1);
    assign div_trial       = {div_rem, div_low[31]};
    assign div_difference  = 22'(div_trial) - 22'(div_divisor);
    assign div_fits        = !div_difference[21];
    assign div_last        = {div_quotient[18:0], div_fits};

    always_ff @(posedge clk) begin
        if (div_load) begin
            div_low      <= {div_numerator[19:0], 12'd0};
            div_divisor  <= 20'({den[17:0], 1'b0});
            div_negative <= div_negative_n;
            div_quotient <= '0;
        end else if (position_load) begin
            div_low <= dash_origin + 32'(walk_offset);
        end else if (div_load_period) begin
            div_divisor <= period;
        end else if (div_step) begin
            div_low      <= {div_low[30:0], 1'b0};
            div_quotient <= {div_quotient[17:0], div_fits};
        end
        if (div_finish && !div_second) begin
            miter_x     <= div_last[17:0];
            miter_x_neg <= div_negative ^ !side;
        end
    end

    always_ff @(posedge clk)
        if (position_take) dash_origin <= dash_start;

    // Start the remainder at zero for a dash start
    always_ff @(posedge clk)
        if (position_load) div_rem <= '0;
        else if (div_load) div_rem <= 20'(div_numerator[29:20]);
        else if (div_step) div_rem <= div_fits ? div_difference[19:0] : div_trial[19:0];

    // The y component stays in the divider until the miter point is issued
    assign miter_y     = div_quotient[17:0];
    assign miter_y_neg = div_negative ^ !side;

    // ------------------------------------------------------------------
    // Vertex generator
    // ------------------------------------------------------------------

    localparam logic BASE_POINT1 = 1'b0;
    localparam logic BASE_POINT2 = 1'b1;

    localparam logic [1:0] OFF_C1   = 2'd0;
    localparam logic [1:0] OFF_PREV = 2'd1;
    localparam logic [1:0] OFF_DOT  = 2'd2;

    localparam logic [1:0] EXTRA_NONE  = 2'd0;
    localparam logic [1:0] EXTRA_ARC   = 2'd1;
    localparam logic [1:0] EXTRA_MITER = 2'd2;

    logic               emit, emit_first, emit_last, emit_eop;
    logic [1:0]         emit_kind;
    logic               base_sel;
    logic [1:0]         off_sel, extra_sel;
    logic               sigma_en, sigma_neg, tau_en, tau_neg;

    // Register the selects first, so the sequencer's decode does not reach the adders
    logic               select_base;
    logic [1:0]         select_off, select_extra, select_kind;
    logic [11:0]        polygon_attribute;
    logic [15:0]        eop_sequence, eop_field;
    logic               select_sigma_en, select_sigma_neg, select_tau_en, select_tau_neg;

    always_ff @(posedge clk) begin
        select_base      <= base_sel;
        select_off       <= off_sel;
        select_extra     <= extra_sel;
        select_kind      <= emit_kind;
        select_sigma_en  <= sigma_en;
        select_sigma_neg <= sigma_neg;
        select_tau_en    <= tau_en;
        select_tau_neg   <= tau_neg;
    end

    // Take the attribute with the first vertex of each polygon and the sequence
    // number with the end-of-piece record. The next piece issues its first
    // polygon at least five cycles after the end-of-piece record, when every
    // edge of the previous piece has been written.
    logic eop_in_flight;

    assign eop_in_flight = (select_flags[3] && select_flags[0]) || (operand_flags[3] && operand_flags[0])
                        || (vtx_valid && vtx_eop) || eop_pending;

    always_ff @(posedge clk) begin
        if (vtx_valid && vtx_eop)    polygon_attribute <= '0;
        else if (emit && emit_first) polygon_attribute <= attribute;
        if (emit && emit_eop)        eop_sequence      <= piece_sequence;
    end

    // Hold the sequence field at zero except in the cycle of the end-of-piece write
    always_ff @(posedge clk)
        eop_field <= (vtx_valid && vtx_eop) ? eop_sequence : 16'd0;

    logic signed [17:0] base_x, base_y;
    logic signed [13:0] off_x, off_y;
    logic               off_x_round, off_y_round;
    logic signed [13:0] term_x, term_y;
    logic signed [18:0] extra_x, extra_y;
    logic               term_carry, term_y_carry, extra_x_carry, extra_y_carry;

    // Offsets are kept as their upper bits and a round bit, which every term that uses them adds as its
    // carry, negated along with the term. The dot offset (W + 1) >> 1 is W >> 1 with W[0] as its round bit.

    // Negate terms as the complement plus a carry into the sum, so no
    // operand needs an adder of its own
    function automatic logic signed [18:0] complement(input logic signed [18:0] value, input logic invert);
        return invert ? ~value : value;
    endfunction

    always_comb begin
        base_x = (select_base == BASE_POINT2) ? point2_x : point1_x;
        base_y = (select_base == BASE_POINT2) ? point2_y : point1_y;
        case (select_off)
            OFF_C1:   begin off_x = c1_ox;   off_y = c1_oy;            {off_x_round, off_y_round} = c1_round;   end
            OFF_PREV: begin off_x = prev_ox; off_y = prev_oy;          {off_x_round, off_y_round} = prev_round; end
            default:  begin off_x = 14'sd0;  off_y = 14'(width[11:1]); {off_x_round, off_y_round} = {1'b0, width[0]}; end
        endcase

        // Offset term
        term_x       = '0;
        term_y       = '0;
        term_carry   = 1'b0;
        term_y_carry = 1'b0;
        if (select_sigma_en) begin
            term_x       = 14'(complement(19'(off_x), select_sigma_neg));
            term_y       = 14'(complement(19'(off_y), select_sigma_neg));
            term_carry   = select_sigma_neg ^ off_x_round;
            term_y_carry = select_sigma_neg ^ off_y_round;
        end

        // Forward vector, arc point or miter. A miter is less than 2^18
        // because den is at least 517 whenever the miter is used.
        extra_x       = '0;
        extra_y       = '0;
        extra_x_carry = 1'b0;
        extra_y_carry = 1'b0;
        case (select_extra)
            EXTRA_ARC: begin
                extra_x       = complement(19'(scale_x), scale_x_negative);
                extra_y       = complement(19'(scale_y), scale_y_negative);
                extra_x_carry = scale_x_negative ^ scale_x_round;
                extra_y_carry = scale_y_negative ^ scale_y_round;
            end
            EXTRA_MITER: begin
                extra_x       = complement(19'(miter_x), miter_x_neg);
                extra_y       = complement(19'(miter_y), miter_y_neg);
                extra_x_carry = miter_x_neg;
                extra_y_carry = miter_y_neg;
            end
            default:
                if (select_tau_en) begin
                    extra_x       = complement(19'(off_y), select_tau_neg);
                    extra_y       = complement(19'(off_x), !select_tau_neg);
                    extra_x_carry = select_tau_neg ^ off_y_round;
                    extra_y_carry = !select_tau_neg ^ off_x_round;
                end
        endcase
    end

    // Saturate by the five top bits, which agree exactly when the value fits
    function automatic logic [15:0] saturate(input logic signed [19:0] value);
        if (value[19:15] == '0 || value[19:15] == '1) return value[15:0];
        else                                          return {value[19], {15{!value[19]}}};
    endfunction

    // Add with a carry in, as one adder
    function automatic logic signed [19:0] add_carry(input logic signed [19:0] a, input logic signed [19:0] b,
                                                     input logic carry);
        return 20'(({a, 1'b1} + {b, carry}) >> 1);
    endfunction

    logic signed [17:0] operand_base_x, operand_base_y;
    logic signed [13:0] operand_term_x, operand_term_y;
    logic signed [18:0] operand_extra_x, operand_extra_y;
    logic               operand_term_carry, operand_term_y_carry, operand_extra_x_carry, operand_extra_y_carry;
    logic [1:0]         operand_kind, vtx_kind;
    logic [15:0]        vtx_x, vtx_y;

    always_ff @(posedge clk) begin
        operand_base_x        <= base_x;
        operand_base_y        <= base_y;
        operand_term_x        <= term_x;
        operand_term_y        <= term_y;
        operand_extra_x       <= extra_x;
        operand_extra_y       <= extra_y;
        operand_term_carry    <= term_carry;
        operand_term_y_carry  <= term_y_carry;
        operand_extra_x_carry <= extra_x_carry;
        operand_extra_y_carry <= extra_y_carry;
        operand_kind          <= select_kind;

        vtx_x    <= saturate(add_carry(add_carry(20'(operand_base_x), 20'(operand_term_x), operand_term_carry),
                                       20'(operand_extra_x), operand_extra_x_carry));
        vtx_y    <= saturate(add_carry(add_carry(20'(operand_base_y), 20'(operand_term_y), operand_term_y_carry),
                                       20'(operand_extra_y), operand_extra_y_carry));
        vtx_kind <= operand_kind;
    end

    // ------------------------------------------------------------------
    // Edge former and lane buffer port
    // ------------------------------------------------------------------

    logic        load_edge;
    logic [15:0] first_x, first_y, last_x, last_y;
    logic [1:0]  polygon_kind;
    logic        reserve, dequeue, room_polygon, room_arc;

    // Every vertex reserves one queue entry when the sequencer issues it, and
    // a polygon of k vertices writes exactly k edges. A polygon starts only
    // with room for four vertices and an arc point is issued only with room
    // for itself and the closing vertex, so the 15 entries never overflow and
    // the vertex stages never wait. The lane buffer handshake reaches only
    // the read pointer and the reservation count.
    assign dequeue      = buf_valid && buf_ready;
    assign room_polygon = queue_used <= 4'd11;
    assign room_arc     = queue_used <= 4'd13;
    assign load_edge    = vtx_valid && !vtx_first && !vtx_eop;

    // The closing edge is written in the cycle after the last vertex, and the
    // end-of-piece record in the cycle after it reaches the vertex stage. The
    // vertex that follows a last vertex or an end-of-piece record is always
    // the first of a polygon, so one write port is enough.
    always_comb begin
        closing_pending_d = !flush && vtx_valid && vtx_last;
        eop_pending_d     = !flush && vtx_valid && vtx_eop;
        queue_write_d     = queue_write + 4'(closing_pending || load_edge || eop_pending);
        queue_read_d      = queue_read + 4'(dequeue);
        queue_used_d      = queue_used + 4'(reserve) - 4'(dequeue);

        select_flags_d  = {emit, emit_first, emit_last, emit_eop};
        operand_flags_d = select_flags;
        {vtx_valid_d, vtx_first_d, vtx_last_d, vtx_eop_d} = operand_flags;

        if (flush) begin
            queue_write_d      = '0;
            queue_read_d       = '0;
            queue_used_d       = '0;
            select_flags_d[3]  = 1'b0;
            operand_flags_d[3] = 1'b0;
            vtx_valid_d        = 1'b0;
        end
    end

`ifndef SYNTHESIS
    // Follow the attribute of each vertex through the stages for the checks below
    logic [11:0] attribute_stage [3];
    logic [11:0] attribute_check;

    always_ff @(posedge clk) begin
        attribute_stage[0] <= attribute;
        for (int i = 1; i < 3; i++) attribute_stage[i] <= attribute_stage[i - 1];
        if (vtx_valid && vtx_first) attribute_check <= attribute_stage[2];
    end

    // Check the miter width, the write schedule and the reservations in every cycle out of reset
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk)
        if (!rst) begin
            assert (!div_finish || div_last[19:18] == 2'b00)
                else $error("miter vector exceeds 18 bits");
            assert (32'(closing_pending) + 32'(load_edge) + 32'(eop_pending) <= 1)
                else $error("two edge queue writes in one cycle");
            assert (4'(queue_write - queue_read) <= queue_used)
                else $error("edge queue holds more entries than were reserved");
            assert (!(reserve && queue_used == 4'd15))
                else $error("edge queue reserved beyond its 15 entries");
            assert (!load_edge || vtx_kind == polygon_kind)
                else $error("vertex kind differs from its polygon");
            assert (!(emit && emit_first && vtx_valid && vtx_eop))
                else $error("polygon issued as an end-of-piece record clears the attribute");
            assert (!(load_edge || closing_pending) || polygon_attribute == attribute_check)
                else $error("edge written with the attribute of another piece");
            assert (!state[MITER0]
                    || miter_pass == (34'(miter_limit) * 34'(miter_limit) * 34'(den[16:0]) >= 34'd33554432))
                else $error("miter limit test taken before its product");
            assert (!state[MITER_N] || average_low == 18'((19'(prev_nx) + 19'(c1_nx)) >>> 1))
                else $error("mean normal x differs from the chords of the join");
            assert (!(state[MITER_DIV] && !div_second)
                    || average_low == 18'((19'(prev_ny) + 19'(c1_ny)) >>> 1))
                else $error("mean normal y differs from the chords of the join");
        end
    /* verilator lint_on SYNCASYNCNET */
`endif

    // Clear the edge fields when an end-of-piece record reaches the former, so
    // that its entry is written with zero edge bits and needs no masking
    always_ff @(posedge clk) begin
        if (vtx_valid && vtx_eop) begin
            last_x       <= '0;
            last_y       <= '0;
            first_x      <= '0;
            first_y      <= '0;
            polygon_kind <= '0;
        end else if (vtx_valid) begin
            last_x <= vtx_x;
            last_y <= vtx_y;
            if (vtx_first) begin
                first_x      <= vtx_x;
                first_y      <= vtx_y;
                polygon_kind <= vtx_kind;
            end
        end
    end

    // The end-of-piece flag, its sequence number and edge bits 79:0. Each
    // kind of entry leaves the fields of the other zero, so the lane buffer
    // words need no selection. Every vertex after the first of a polygon has
    // the kind and attribute of the polygon.
    logic [96:0] queue_data;
    logic [96:0] queue [16];
    logic        take_first;

    assign take_first = closing_pending || eop_pending;
    assign queue_data = {eop_pending, eop_field, last_x, last_y,
                         take_first ? first_x : vtx_x, take_first ? first_y : vtx_y,
                         polygon_attribute, polygon_kind, 1'b0, closing_pending};

    always_ff @(posedge clk)
        if (closing_pending || load_edge || eop_pending) queue[queue_write] <= queue_data;

    logic [96:0] queue_head;

    assign queue_head = queue[queue_read];
    assign buf_valid  = !rst && queue_write != queue_read;
    assign buf_word0  = queue_head[79:16];
    assign buf_word1  = {16'd0, queue_head[95:80], 15'd0, queue_head[96], queue_head[15:0]};

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------

    assign record_take = state[FETCH] && record_valid;

    // Whether a join is needed and on which side
    logic dot_negative, join_needed, join_kept, side_left;

    assign dot_negative = cross_r[36];
    assign join_needed  = !(cross_zero && !dot_negative);
    assign side_left    = cross_neg || (cross_zero && dot_negative);

    // Keep the decision for a dashed chord, because the normal sums replace
    // the dot product on the cross pair after CHORD5
    always_ff @(posedge clk)
        if (state[CHORD5]) join_kept <= join_needed;

    // Dash step: whether the entry ends within the chord, and where
    logic               entry_ends_first, entry_ends_here;
    logic [2:0]         entry_next;
    logic signed [17:0] chord_excess;
    logic [15:0]        entry_excess;

    // Register both differences of the rests. No state uses them in the
    // cycle after either rest changes.
    always_ff @(posedge clk) begin
        chord_excess <= 18'(chord_rest) - 18'(entry_rest);
        entry_excess <= entry_rest - 16'(chord_rest);
    end

`ifndef SYNTHESIS
    // Check the registered differences wherever they are used
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk)
        if (!rst && (state[DASH_POINT2] || state[DASH_POINT4] || state[DASH_CAPS] || state[DASH_STEP]))
            assert (chord_excess == 18'(chord_rest) - 18'(entry_rest) && entry_excess == entry_rest - 16'(chord_rest))
                else $error("registered dash rest differences are stale");
    /* verilator lint_on SYNCASYNCNET */
`endif

    assign entry_ends_first = !chord_excess[17];
    assign entry_ends_here  = chord_excess == '0;

    assign entry_next       = (entry + 3'd1 == 3'(dash_count)) ? 3'd0 : entry + 3'd1;

    // Position of the walk from the piece's dash start. A range owns the
    // positions of its own 1,024 block, and the last range every one from
    // its block on, so a piece that is not split owns them all.
    logic        own_here, own_cap, closing, owned_here, owned_cap;

    // Compare a block with the range index by one subtraction. Positions are
    // 19 bits wide, because only a split segment tests them, and its length is
    // at most E = 294,909 (specification, section `Ranges of long dashed
    // segments`) plus the rounding of its chords. A piece that is not split
    // owns every position, so a wrap past 2^19 does not change its edges.
    function automatic logic [9:0] block_offset(input logic [8:0] block, input logic [8:0] index);
        return {1'b0, block} - {1'b0, index};
    endfunction

    function automatic logic owns(input logic [8:0] block, input logic [8:0] index, input logic last_range);
        logic [9:0] offset;
        offset = block_offset(block, index);
        return !offset[9] && (last_range || offset == '0);
    endfunction

    logic [9:0] here_offset;

    assign here_offset = block_offset(piece_position[18:10], range_index);

    // The end of an on-interval within the chord is where the next step ends, so the step's sum serves both
    logic [18:0] step_end;

    assign step_end = piece_position + (entry_ends_first ? 19'(entry_rest) : 19'(chord_rest));

    // Register both tests. No state uses them in the cycle after the position or the rest changes.
    always_ff @(posedge clk) begin
        own_here <= !here_offset[9] && (range_final || here_offset == '0);
        own_cap  <= owns(step_end[18:10], range_index, range_final);
    end

    // A range whose walk is parked at its jump point skips every chord that
    // ends before the point, and a range before the last stops past its own
    // positions
    logic [18:0] chord_end;
    logic        before_jump, past_range;

    always_ff @(posedge clk) begin
        chord_end   <= piece_position + 19'(cur_len);
        before_jump <= chord_end[18:10] < range_index;
    end

    assign past_range = !range_final && !here_offset[9] && here_offset != '0;

    // The last range owns the closing chord whatever its position
    assign closing    = rec_kind == REC_CLOSE;
    assign owned_here = closing || own_here;
    assign owned_cap  = closing || own_cap;

`ifndef SYNTHESIS
    // Check the registered ownership tests where they are used
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk)
        if (!rst && (state[DASH_POINTS] || state[DASH_CAPS]))
            assert (own_here == owns(piece_position[18:10], range_index, range_final) &&
                    (!entry_ends_first ||
                     own_cap == owns(9'((piece_position + 19'(entry_rest)) >> 10), range_index, range_final)))
                else $error("registered ownership tests are stale");
    /* verilator lint_on SYNCASYNCNET */
`endif


    // Distances of the on-piece start and end for the dash pair
    assign dash_end = cur_len - (state[DASH_POINT1] ? chord_rest : 17'(chord_excess));

    // Sign patterns of the four square corners
    logic [3:0] square_sigma, square_tau;

    // Where a finished join or cap goes on
    logic [STATES-1:0] continue_state;

    always_comb begin
        case (after)
            AFTER_START:     continue_state = goto(START_BEGIN);
            AFTER_BODY:      continue_state = goto(BODY0);
            AFTER_DASH_BEGIN: continue_state = goto(DASH_BEGIN);
            AFTER_DASH_LOOP: continue_state = goto(DASH_LOOP);
            AFTER_DASH_BODY: continue_state = goto(BODY0);
            AFTER_DASH_STEP: continue_state = goto(DASH_STEP);
            default:         continue_state = goto(EOP);
        endcase
    end

    always_comb begin
        emit        = 1'b0;
        emit_first  = 1'b0;
        emit_last   = 1'b0;
        emit_eop    = 1'b0;
        emit_kind   = KIND_BODY;
        base_sel    = BASE_POINT1;
        off_sel     = OFF_C1;
        extra_sel   = EXTRA_NONE;
        sigma_en    = 1'b0;
        sigma_neg   = 1'b0;
        tau_en      = 1'b0;
        tau_neg     = 1'b0;

        scale_issue      = 1'b0;
        scale_a0_n       = 18'(table_x);
        scale_a1_n       = 18'(table_y);
        scale_negative_n = 2'b00;

        cross_issue = 1'b0;
        cross_sub_n = 1'b1;
        cross_a0_n  = prev_nx;
        cross_b0_n  = c1_ny;
        cross_a1_n  = prev_ny;
        cross_b1_n  = c1_nx;
        table_index = {quadrant_prev, j_prev | bit_of(step)};

        div_load          = 1'b0;
        div_load_period   = 1'b0;
        div_step          = 1'b0;
        div_finish        = 1'b0;

        state_n        = '0;
        rec_kind_n     = rec_kind;
        head_flags_n   = head_flags;
        style_index_n  = style_index;
        ctx_n          = ctx;
        after_n        = after;
        entry_return_n = entry_return;
        have_prev_n    = have_prev;
        have_first_n   = have_first;
        cross_neg_n    = cross_neg;
        cross_zero_n   = cross_zero;
        side_n         = side;
        step_n         = step;
        j_prev_n       = j_prev;
        j_c1_n         = j_c1;
        exact_prev_n   = exact_prev;
        exact_c1_n     = exact_c1;
        arc_start_n    = arc_start;
        span_n         = span;
        walked_n       = walked;
        div_count_n    = div_count;
        div_second_n   = div_second;
        dashed_n       = dashed;
        entry_n        = entry;
        entry_off_n    = entry_off;
        entry_rest_n   = entry_rest;
        chord_rest_n   = chord_rest;
        mid_entry_n    = mid_entry;
        origin_n       = origin;
        pending_n      = pending;
        on_at_start_n  = on_at_start;
        start_seen_n   = start_seen;
        period_n       = period;
        range_index_n  = range_index;
        range_final_n  = range_final;
        held_n         = held;
        held_owned_n   = held_owned;
        parked_n       = parked;
        repositioning_n = repositioning;
        reposition     = 1'b0;

        // Shift the arc point pipeline
        arc_valid_n = {arc_valid[2:0], 1'b0};
        dot_begun_n = dot_begun;

        // Square corners, cap order or dot order, reversed for a start cap
        if (ctx == CTX_DOT) begin
            square_sigma = 4'b1100;
            square_tau   = 4'b1001;
        end else begin
            square_sigma = 4'b1100 ^ {4{ctx == CTX_START}};
            square_tau   = 4'b0000 ^ {4{ctx == CTX_START}};
        end

        unique case (1'b1)
            state[FETCH]: begin
                state_n = goto(FETCH);
                if (record_valid) begin
                    rec_kind_n = record_kind;
                    ctx_n      = CTX_JOIN;

                    // Settle a held cap. A range before the last emits its own cap when a chord
                    // follows, and the last range the cap of the segment end when no chord follows.
                    if (held && record_kind != REC_LEAD) begin
                        held_n = 1'b0;
                        if (held_owned == (record_kind == REC_CHORD)) pending_n = 1'b1;
                    end

                    case (record_kind)
                        REC_HEAD: begin
                            head_flags_n  = record_flags;
                            style_index_n = record_style;
                            range_index_n = record[8:0];
                            range_final_n = record[9];
                            have_prev_n   = 1'b0;
                            have_first_n  = 1'b0;
                            pending_n     = 1'b0;
                            held_n        = 1'b0;
                            parked_n      = 1'b0;
                            dashed_n      = 1'b0;
                            if (style_cached && record_style == style_index)
                                state_n = goto(record_flags[0] ? DASH_REQUEST : FETCH);
                            else
                                state_n = goto(STYLE_READ);
                        end
                        REC_TAIL:
                            state_n = goto(TAIL);
                        default: begin
                            scale_issue = 1'b1;
                            scale_a0_n  = record_nx;
                            scale_a1_n  = record_ny;
                            cross_issue = 1'b1;
                            cross_b0_n  = record_ny;
                            cross_b1_n  = record_nx;
                            state_n     = goto(CHORD2);
                        end
                    endcase

                    // The last range of a segment that ended before its jump point finds the dash
                    // entry at the segment end before it goes on
                    if (parked && range_final && dashed && width != 12'd0 &&
                            (record_kind == REC_CLOSE || record_kind == REC_FIRST || record_kind == REC_TAIL)) begin
                        reposition      = 1'b1;
                        repositioning_n = 1'b1;
                        state_n         = goto(DASH_REQUEST);
                    end
                end
            end

            state[STYLE_READ]:
                state_n = goto(style_issue ? STYLE_WAIT : STYLE_READ);

            state[STYLE_WAIT]:
                state_n = goto(!style_valid ? STYLE_WAIT : head_dashed ? DASH_REQUEST : FETCH);

            // Cross and dot products with the previous chord
            state[CHORD1]: begin
                cross_issue = 1'b1;
                state_n     = goto(CHORD2);
            end

            state[CHORD2]: begin
                cross_issue = 1'b1;
                cross_sub_n = 1'b0;
                cross_b0_n  = c1_nx;
                cross_b1_n  = c1_ny;
                state_n     = goto(CHORD3);
            end

            // Sums of the normals for the miter
            state[CHORD3]: begin
                cross_issue = 1'b1;
                cross_sub_n = 1'b0;
                state_n     = goto(CHORD4);
            end

            state[CHORD4]: begin
                cross_issue  = 1'b1;
                cross_sub_n  = 1'b0;
                cross_neg_n  = cross_r[36];
                cross_zero_n = cross_is_zero;
                state_n      = goto(CHORD5);
            end

            state[CHORD5]: begin
                side_n = side_left;
                case (rec_kind)
                    REC_LEAD: begin
                        have_prev_n = 1'b1;
                        state_n     = goto(FETCH);
                    end
                    REC_FIRST: begin
                        if (!head_first) have_first_n = 1'b1;
                        state_n = goto(FETCH);
                    end
                    REC_TAIL:
                        state_n = goto(join_needed ? JOIN_P : EOP);
                    default:
                        if (width == 12'd0) begin
                            have_prev_n = 1'b1;
                            if (head_first) have_first_n = 1'b1;
                            state_n = goto(FETCH);
                        end else if (dashed) begin
                            state_n = goto(DASH_BEGIN);
                        end else if (have_prev && join_needed) begin
                            after_n = AFTER_BODY;
                            state_n = goto(JOIN_P);
                        end else begin
                            state_n = goto(BODY0);
                        end
                endcase
            end

            // Body from point 1 to point 2
            state[BODY0]: begin
                state_n = goto(BODY0);
                emit_first = 1'b1;
                base_sel   = BASE_POINT1;
                sigma_en   = 1'b1;
                if (room_polygon) begin
                    emit    = 1'b1;
                    state_n = goto(BODY1);
                end
            end

            state[BODY1]: begin
                emit     = 1'b1;
                base_sel = BASE_POINT2;
                sigma_en = 1'b1;
                state_n  = goto(BODY2);
            end

            state[BODY2]: begin
                emit      = 1'b1;
                base_sel  = BASE_POINT2;
                sigma_en  = 1'b1;
                sigma_neg = 1'b1;
                state_n   = goto(BODY3);
            end

            state[BODY3]: begin
                emit      = 1'b1;
                emit_last = 1'b1;
                base_sel  = BASE_POINT1;
                sigma_en  = 1'b1;
                sigma_neg = 1'b1;
                if (dashed) begin
                    state_n = goto(DASH_CAPS);
                end else begin
                    have_prev_n = 1'b1;
                    if (head_first) have_first_n = 1'b1;
                    state_n = goto(FETCH);
                end
            end

            // Join p, Ps, then miter point or arc, then Pe
            state[JOIN_P]: begin
                state_n = goto(JOIN_P);
                emit_first = 1'b1;
                emit_kind  = KIND_JOIN;
                if (room_polygon) begin
                    emit    = 1'b1;
                    state_n = goto(JOIN_PS);
                end
            end

            state[JOIN_PS]: begin
                emit      = 1'b1;
                emit_kind = KIND_JOIN;
                sigma_en  = 1'b1;
                sigma_neg = !side;
                off_sel   = side ? OFF_PREV : OFF_C1;
                if (join_style == JOIN_MITER)      state_n = goto(MITER0);
                else if (join_style == JOIN_ROUND) state_n = goto(SEARCH_LOAD);
                else                               state_n = goto(JOIN_PE);
            end

            state[JOIN_MV]: begin
                emit      = 1'b1;
                emit_kind = KIND_JOIN;
                extra_sel = EXTRA_MITER;
                state_n   = goto(JOIN_PE);
            end

            state[JOIN_PE]: begin
                emit      = 1'b1;
                emit_last = 1'b1;
                emit_kind = KIND_JOIN;
                sigma_en  = 1'b1;
                sigma_neg = !side;
                off_sel   = side ? OFF_C1 : OFF_PREV;
                state_n   = continue_state;
            end

            // Miter limit test, ML^2 den >= 2^25
            state[MITER0]:
                state_n = goto((den_positive && (den_large || miter_pass)) ? MITER_N : JOIN_PE);

            // Miter vector N = ((n0 + n1) >>> 1) W
            state[MITER_N]: begin
                scale_issue  = 1'b1;
                scale_a0_n   = average_low;
                div_second_n = 1'b0;
                state_n      = goto(MITER_N1);
            end

            state[MITER_N1]:
                state_n = goto(MITER_N2);

            state[MITER_N2]: begin
                div_load    = 1'b1;
                div_count_n = '0;
                state_n     = goto(MITER_DIV);
            end

            state[MITER_DIV]: begin
                state_n = goto(MITER_DIV);
                scale_issue = !div_second;
                scale_a0_n  = average_low;
                div_step    = 1'b1;
                div_count_n = div_count + 5'd1;
                if (div_count == 5'd19) begin
                    div_finish = 1'b1;
                    if (div_second) begin
                        state_n = goto(JOIN_MV);
                    end else begin
                        div_second_n = 1'b1;
                        state_n      = goto(MITER_N2);
                    end
                end
            end

            // Angle index of the arc ends, six halvings after an exactness
            // test, the chord c1 a cycle behind the previous chord
            state[SEARCH_LOAD]: begin
                step_n   = '0;
                state_n  = goto(SEARCH_TABLE);
            end

            state[SEARCH_TABLE]: begin
                if (step != 3'd0) begin
                    if (step == 3'd1) begin
                        exact_c1_n = cross_is_zero;
                    end else if (search_pass) begin
                        j_c1_n     = j_c1 | bit_of(step - 3'd1);
                        exact_c1_n = cross_is_zero;
                    end
                end
                state_n = goto((step == 3'd7) ? SEARCH_DONE : SEARCH_TABLE2);
            end

            state[SEARCH_TABLE2]: begin
                table_index = {quadrant_c1, j_c1 | bit_of(step)};
                state_n     = goto(SEARCH_ISSUE);
            end

            state[SEARCH_ISSUE]: begin
                cross_issue = 1'b1;
                cross_sub_n = !quadrant_prev[0];
                cross_a0_n  = 18'(table_x);
                cross_b0_n  = prev_ny;
                cross_a1_n  = 18'(table_y);
                cross_b1_n  = prev_nx;
                state_n     = goto(SEARCH_WAIT1);
            end

            state[SEARCH_WAIT1]: begin
                cross_issue = 1'b1;
                cross_sub_n = !quadrant_c1[0];
                cross_a0_n  = 18'(table_x);
                cross_a1_n  = 18'(table_y);
                state_n     = goto(SEARCH_WAIT2);
            end

            state[SEARCH_WAIT2]:
                state_n = goto(SEARCH_DECIDE);

            state[SEARCH_DECIDE]: begin
                if (step == 3'd0) begin
                    exact_prev_n = cross_is_zero;
                end else if (search_pass) begin
                    j_prev_n     = j_prev | bit_of(step);
                    exact_prev_n = cross_is_zero;
                end
                step_n  = step + 3'd1;
                state_n = goto(SEARCH_TABLE);
            end

            state[SEARCH_DONE]: begin
                arc_start_n = first_index - 8'(first_exact);
                state_n     = goto(SEARCH_SPAN);
            end

            state[SEARCH_SPAN]: begin
                span_n   = {1'b0, arc_start - second_index};
                walked_n = {1'b0, arc_start & 8'(arc_step - 6'd1)};
                state_n  = goto(ARC_RUN);
            end

            // Arc points p + half_scale(T[k], W)
            state[ARC_RUN]: begin
                state_n = goto(ARC_RUN);
                table_index = arc_start - walked[7:0];
                if (walked < span) begin
                    if (room_arc) begin
                        arc_valid_n[0] = 1'b1;
                        walked_n       = walked + 9'(arc_step);
                    end
                end else begin
                    state_n = goto(ARC_DRAIN);
                end
            end

            state[ARC_DRAIN]:
                if (arc_valid != 4'b0000) begin
                    state_n = goto(ARC_DRAIN);
                end else begin
                    case (ctx)
                        CTX_JOIN: state_n = goto(JOIN_PE);
                        CTX_DOT:  state_n = goto(EOP);
                        default:  state_n = goto(CAP_PE);
                    endcase
                end

            // End of a subpath
            state[TAIL]: begin
                after_n   = AFTER_EOP;
                pending_n = 1'b0;
                if (width == 12'd0 || (!head_last && !pending)) begin
                    state_n = goto(EOP);
                end else if (!head_last) begin
                    ctx_n   = CTX_END;
                    state_n = goto(CAP_BEGIN);
                end else if (!have_prev && !have_first) begin
                    ctx_n   = CTX_DOT;
                    state_n = goto(DOT);
                end else if (head_closed && (!dashed || (on_at_start && !entry_off && !origin))) begin
                    state_n = goto((have_prev && have_first) ? CHORD1 : EOP);
                end else if (dashed ? (pending || (!entry_off && !origin && entry_rest != 16'd0 && have_prev))
                                    : have_prev) begin
                    ctx_n   = CTX_END;
                    after_n = (have_first && (!dashed || on_at_start)) ? AFTER_START : AFTER_EOP;
                    state_n = goto(CAP_BEGIN);
                end else if (have_first && (!dashed || on_at_start)) begin
                    state_n = goto(START_BEGIN);
                end else begin
                    state_n = goto(EOP);
                end
            end

            state[START_BEGIN]: begin
                ctx_n   = CTX_START;
                after_n = AFTER_EOP;
                state_n = goto(CAP_BEGIN);
            end

            state[CAP_BEGIN]: begin
                if (cap_style == CAP_SQUARE)     state_n = goto(SQUARE0);
                else if (cap_style == CAP_ROUND) state_n = goto(CAP_PS);
                else                             state_n = continue_state;
            end

            state[CAP_PS]: begin
                state_n = goto(CAP_PS);
                emit_first = 1'b1;
                emit_kind  = KIND_CAP;
                sigma_en   = 1'b1;
                sigma_neg  = ctx == CTX_START;
                if (room_polygon) begin
                    emit    = 1'b1;
                    state_n = goto(SEARCH_LOAD);
                end
            end

            state[CAP_PE], state[SQUARE3]: begin
                emit      = 1'b1;
                emit_last = 1'b1;
                emit_kind = KIND_CAP;
                sigma_en  = 1'b1;
                sigma_neg = (state[CAP_PE]) ? ctx != CTX_START : square_sigma[3];
                tau_en    = state[SQUARE3] && ctx == CTX_DOT;
                tau_neg   = square_tau[3];
                state_n   = continue_state;
            end

            state[SQUARE0]: begin
                state_n = goto(SQUARE0);
                emit_first = 1'b1;
                emit_kind  = KIND_CAP;
                sigma_en   = 1'b1;
                sigma_neg  = square_sigma[0];
                tau_en     = ctx == CTX_DOT;
                tau_neg    = square_tau[0];
                if (room_polygon) begin
                    emit    = 1'b1;
                    state_n = goto(SQUARE1);
                end
            end

            state[SQUARE1]: begin
                emit      = 1'b1;
                emit_kind = KIND_CAP;
                sigma_en  = 1'b1;
                sigma_neg = square_sigma[1];
                tau_en    = 1'b1;
                tau_neg   = square_tau[1];
                state_n   = goto(SQUARE2);
            end

            state[SQUARE2]: begin
                emit      = 1'b1;
                emit_kind = KIND_CAP;
                sigma_en  = 1'b1;
                sigma_neg = square_sigma[2];
                tau_en    = 1'b1;
                tau_neg   = square_tau[2];
                state_n   = goto(SQUARE3);
            end

            state[DOT]:
                if (cap_style == CAP_SQUARE) begin
                    state_n = goto(SQUARE0);
                end else if (cap_style == CAP_ROUND) begin
                    walked_n    = 9'd0;
                    dot_begun_n = 1'b0;
                    state_n     = goto(ARC_RUN);
                end else begin
                    state_n = goto(EOP);
                end

            // Hold an end-of-piece record while another is in the vertex stages,
            // because both take their sequence number from one register
            state[EOP]: begin
                state_n = goto(EOP);
                emit_eop = 1'b1;
                if (room_polygon && !eop_in_flight) begin
                    emit    = 1'b1;
                    state_n = goto(FETCH);
                end
            end

            // Dash start of a dashed piece, then the period
            state[DASH_REQUEST]: begin
                state_n = goto(DASH_REQUEST);
                if (position_ready) begin
                    parked_n = !repositioning && range_index != '0;
                    entry_n  = 3'd0;
                    state_n  = goto((dash_count == 4'd0) ? FETCH : PERIOD_READ);
                end
            end

            state[PERIOD_READ]:
                state_n = goto(style_issue ? PERIOD_WAIT : PERIOD_READ);

            state[PERIOD_WAIT]:
                if (!style_valid) begin
                    state_n = goto(PERIOD_WAIT);
                end else begin
                    period_n = period_sum;
                    entry_n  = entry_next;
                    state_n  = goto((entry_next == 3'd0) ? PERIOD_DONE : PERIOD_READ);
                end

            // A zero period strokes solid
            state[PERIOD_DONE]:
                state_n = goto((period == '0) ? FETCH : MODULO_SETUP);

            // The position was loaded as the dash walk began
            state[MODULO_SETUP]: begin
                origin_n        = div_low == 32'd0;
                mid_entry_n     = div_low != 32'd0;
                div_load_period = 1'b1;
                div_count_n     = '0;
                state_n         = goto(MODULO);
            end

            state[MODULO]: begin
                div_step    = 1'b1;
                div_count_n = div_count + 5'd1;
                state_n     = goto((div_count == 5'd31) ? WALK_SETUP : MODULO);
            end

            // Walk the entries up to the one that holds the position before the
            // start. The walk runs on the position modulo one pass of the lengths,
            // taken as a whole pass when it is zero, in the pass that the quotient
            // gives for an odd count. It stops where the rest of the walk no longer
            // exceeds the entry, or at the origin where it falls short.
            state[WALK_SETUP]: begin
                period_n     = ~((div_rem != '0 || origin) ? div_rem : period);
                entry_n      = 3'd0;
                entry_off_n  = dash_count[0] && (div_quotient[0] ^ (div_rem == '0 && !origin));
                start_seen_n = 1'b0;
                state_n      = goto(WALK_READ);
            end

            state[WALK_READ]:
                state_n = goto(style_issue ? WALK_WAIT : WALK_READ);

            state[WALK_WAIT]:
                if (!style_valid) begin
                    state_n = goto(WALK_WAIT);
                end else begin
                    if (!start_seen && fetched != 16'd0) begin
                        start_seen_n  = 1'b1;
                        on_at_start_n = !entry[0];
                    end
                    period_n     = period_sum;
                    entry_rest_n = period_sum[15:0];
                    state_n      = goto(WALK_DECIDE);
                end

            // Go on while the entries walked fall short of the rest
            state[WALK_DECIDE]:
                if (!walk_stop) begin
                    entry_n     = entry_next;
                    entry_off_n = !entry_off;
                    state_n     = goto(WALK_READ);
                end else begin
                    dashed_n     = 1'b1;
                    state_n      = goto(repositioning ? RESUME : FETCH);
                end

            // Walk a dashed chord through the pattern
            state[DASH_BEGIN]: begin
                chord_rest_n = cur_len;
                if (pending) begin
                    pending_n = 1'b0;
                    ctx_n     = CTX_END;
                    after_n   = AFTER_DASH_BEGIN;
                    state_n   = goto(CAP_BEGIN);
                end else if (past_range || (parked && before_jump)) begin
                    state_n = goto(DASH_DONE);
                end else if (parked) begin
                    // Start the walk at the jump point inside this chord
                    chord_rest_n = 17'(chord_end - jump_point);
                    parked_n     = 1'b0;
                    state_n      = goto(DASH_JOIN);
                end else begin
                    state_n = goto(DASH_JOIN);
                end
            end

            // An on-interval that ends exactly at the segment end gives the last range a cap there
            state[RESUME]: begin
                repositioning_n = 1'b0;
                parked_n        = 1'b0;
                if (entry_rest == 16'd0 && !entry_off && !origin && have_prev) pending_n = 1'b1;
                state_n = goto(rec_kind == REC_TAIL ? TAIL : CHORD2);
            end

            state[DASH_JOIN]: begin
                ctx_n = CTX_JOIN;
                if (entry_rest == 16'd0) begin
                    entry_return_n = FROM_JOIN;
                    state_n        = goto(ENTRY_NEXT);
                end else if (have_prev && !entry_off && mid_entry && join_kept && owned_here) begin
                    after_n = AFTER_DASH_LOOP;
                    state_n = goto(JOIN_P);
                end else begin
                    state_n = goto(DASH_LOOP);
                end
            end

            state[DASH_LOOP]:
                if (chord_rest == 17'd0 || past_range) begin
                    state_n = goto(DASH_DONE);
                end else if (entry_rest == 16'd0) begin
                    entry_return_n = FROM_LOOP;
                    state_n        = goto(ENTRY_NEXT);
                end else if (entry_off) begin
                    state_n = goto(DASH_STEP);
                end else begin
                    state_n = goto(DASH_POINT1);
                end

            // Points at the start and end of the on-piece
            // The dash pair takes the start and then the end distance
            state[DASH_POINT1]:
                state_n = goto(DASH_POINT2);

            state[DASH_POINT2]:
                state_n = goto(DASH_POINT3);

            state[DASH_POINT3]: state_n = goto(DASH_POINT4);
            state[DASH_POINT4]: state_n = goto(DASH_POINTS);

            // Leave the start cap and body to the range that owns their position
            state[DASH_POINTS]: begin
                ctx_n = CTX_START;
                if (!owned_here) begin
                    state_n = goto(DASH_CAPS);
                end else if (!mid_entry && !origin) begin
                    after_n = AFTER_DASH_BODY;
                    state_n = goto(CAP_BEGIN);
                end else begin
                    state_n = goto(BODY0);
                end
            end

            // End cap when the on-interval ends within this chord
            // Hold a cap at the end of a chord other than the closing chord while only
            // the next record shows whether it ends the segment and which range owns it
            state[DASH_CAPS]: begin
                ctx_n = CTX_DASH_END;
                if (entry_ends_first && entry_ends_here && !closing && !(owned_cap && range_final)) begin
                    held_n       = owned_cap || range_final;
                    held_owned_n = owned_cap;
                    state_n      = goto(DASH_STEP);
                end else if (entry_ends_first && !owned_cap) begin
                    state_n = goto(DASH_STEP);
                end else if (entry_ends_first && entry_ends_here && head_last && head_closed) begin
                    pending_n = 1'b1;
                    state_n   = goto(DASH_STEP);
                end else if (entry_ends_first) begin
                    after_n = AFTER_DASH_STEP;
                    state_n = goto(CAP_BEGIN);
                end else begin
                    state_n = goto(DASH_STEP);
                end
            end

            state[DASH_STEP]: begin
                chord_rest_n = 17'(chord_excess);
                entry_rest_n = entry_excess;
                origin_n     = 1'b0;
                mid_entry_n  = 1'b1;
                state_n      = goto(DASH_LOOP);
            end

            state[DASH_DONE]: begin
                have_prev_n = 1'b1;
                if (head_first) have_first_n = 1'b1;
                state_n = goto(FETCH);
            end

            // Next dash entry, skipping those of zero length
            state[ENTRY_NEXT]: begin
                entry_n     = entry_next;
                entry_off_n = !entry_off;
                mid_entry_n = 1'b0;
                state_n     = goto(ENTRY_READ);
            end

            state[ENTRY_READ]:
                state_n = goto(style_issue ? ENTRY_WAIT : ENTRY_READ);

            state[ENTRY_WAIT]:
                if (!style_valid) begin
                    state_n = goto(ENTRY_WAIT);
                end else begin
                    entry_rest_n = period_sum[15:0];
                    state_n      = goto((entry_return == FROM_JOIN) ? DASH_JOIN : DASH_LOOP);
                end

            default:
                state_n = goto(FETCH);
        endcase

        reserve = emit || arc_valid_n[0];

        // The step ends the entry or the chord, whichever comes first
        entry_clear  = state[DASH_STEP] && entry_ends_first;
        chord_clear  = state[DASH_STEP] && !entry_ends_first;
        period_clear = (state[DASH_REQUEST] && position_ready) || (state[WALK_DECIDE] && walk_stop);

        // Select the cap point and offset
        if (state[CAP_PS] || state[CAP_PE] || state[SQUARE0] || state[SQUARE1]
                || state[SQUARE2] || state[SQUARE3] || state[ARC_RUN] || state[ARC_DRAIN]) begin
            case (ctx)
                CTX_JOIN:  begin base_sel = BASE_POINT1; off_sel = OFF_PREV; end
                CTX_END:   begin base_sel = (after == AFTER_DASH_BEGIN) ? BASE_POINT1 : BASE_POINT2;
                                 off_sel  = OFF_PREV; end
                CTX_START: begin base_sel = BASE_POINT1; off_sel = OFF_C1;   end
                CTX_DOT:   begin base_sel = BASE_POINT1; off_sel = OFF_DOT;  end
                default:   begin base_sel = BASE_POINT2; off_sel = OFF_C1;   end
            endcase
        end

        // Emit arc points as they leave the scale pair
        if ((state[ARC_RUN] || state[ARC_DRAIN]) && arc_valid[1]) begin
            scale_issue      = 1'b1;
            scale_negative_n = {table_x_negative, table_y_negative};
        end
        // The select stage registers this, and the scaled point is ready a cycle later.
        // A dot is one polygon of arc points, from the first point that leaves to the
        // one that leaves with no other in flight and none left to issue.
        if ((state[ARC_RUN] || state[ARC_DRAIN]) && arc_valid[3]) begin
            emit        = 1'b1;
            emit_first  = ctx == CTX_DOT && !dot_begun;
            emit_last   = ctx == CTX_DOT && arc_valid[2:0] == 3'b000 && !(walked < span);
            emit_kind   = (ctx == CTX_JOIN) ? KIND_JOIN : KIND_CAP;
            extra_sel   = EXTRA_ARC;
            dot_begun_n = 1'b1;
        end

        if (flush) begin
            state_n     = goto(FETCH);
            arc_valid_n = '0;
            held_n      = 1'b0;
            parked_n    = 1'b0;
            repositioning_n = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Datapath registers of the sequencer
    // ------------------------------------------------------------------

    // Point at a distance along the current chord. The y product is nx t, so
    // its rounding of -nx t is folded into a subtraction with a borrow.
    function automatic logic signed [17:0] along(input logic signed [15:0] origin_value,
                                                 input logic [18:0] product);
        return 18'(({18'(origin_value), 1'b1} + {product[18:1], product[0]}) >> 1);
    endfunction

    function automatic logic signed [17:0] along_back(input logic signed [15:0] origin_value,
                                                      input logic [19:0] product);
        return 18'(({18'(origin_value), 1'b1} + {~product[19:2], !(product[1] && product[0])}) >> 1);
    endfunction

    logic stroked, keep_prev;

    assign stroked   = rec_kind == REC_CHORD || rec_kind == REC_CLOSE;
    assign keep_prev = (state[CHORD5] && (rec_kind == REC_LEAD || (stroked && width == 12'd0)))
                    || (state[BODY3] && !dashed) || state[DASH_DONE];

`ifndef SYNTHESIS
    // Joins and end caps take the chord end from the point registers, which holds because every chord of
    // a piece starts where the one before it ended. Check that in the select stage of every such vertex.
    logic signed [15:0] check_end_x, check_end_y;
    logic               check_base;

    always_ff @(posedge clk) begin
        if (keep_prev) {check_end_x, check_end_y} <= {cur_bx, cur_by};
        check_base <= emit && (emit_kind == KIND_JOIN || (emit_kind == KIND_CAP && ctx == CTX_END));
    end

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk)
        if (!rst && select_flags[3] && check_base)
            assert (base_x == 18'(check_end_x) && base_y == 18'(check_end_y))
                else $error("join or end cap away from the end of the previous chord");
    /* verilator lint_on SYNCASYNCNET */
`endif

    always_ff @(posedge clk) begin
        // Step the walk position with the dash walk
        if (state[FETCH] && record_valid && record_kind == REC_HEAD)
            piece_position <= '0;
        else if (state[DASH_BEGIN] && !pending && parked)
            piece_position <= before_jump ? chord_end : jump_point;
        else if (state[DASH_STEP])
            piece_position <= step_end;

        if (state[FETCH] && record_valid) begin
            if (record_kind == REC_HEAD) begin
                attribute      <= record_attribute;
                piece_sequence <= record_sequence;
                start_x        <= record[63:48];
                start_y        <= record[47:32];
            end else if (record_kind != REC_TAIL) begin
                cur_ax   <= record[63:48];
                cur_ay   <= record[47:32];
                cur_bx   <= record[31:16];
                cur_by   <= record[15:0];
                cur_nx   <= record_nx;
                cur_ny   <= record_ny;
                cur_len  <= record_len;
            end else begin
                cur_nx   <= first_nx;
                cur_ny   <= first_ny;
                cur_ox    <= first_ox;
                cur_oy    <= first_oy;
                cur_round <= first_round;
            end
        end

        if (state[CHORD2] && rec_kind != REC_TAIL && rec_kind != REC_FIRST) begin
            point1_x <= 18'(cur_ax);
            point1_y <= 18'(cur_ay);
            point2_x <= 18'(cur_bx);
            point2_y <= 18'(cur_by);
        end

        if (state[CHORD4] && rec_kind != REC_TAIL) begin
            cur_ox    <= scale_x;
            cur_oy    <= scale_y;
            cur_round <= {scale_x_round, scale_y_round};
        end

        if (state[CHORD5]) begin
            den          <= den_n;
            den_positive <= !den_n[19] && den_n != '0;
            den_large    <= !den_n[19] && den_n[18:17] != '0;
        end

        // Dash points, exact at the chord ends
        // A zero distance gives exactly a, so only the far end needs b
        if (state[DASH_POINT3]) begin
            point1_x <= along(cur_ax, dash_x_product);
            point1_y <= along_back(cur_ay, dash_y_product);
        end
        if (state[DASH_POINT4]) begin
            if (entry_ends_first ? entry_ends_here : 1'b1) begin
                point2_x <= 18'(cur_bx);
                point2_y <= 18'(cur_by);
            end else begin
                point2_x <= along(cur_ax, dash_x_product);
                point2_y <= along_back(cur_ay, dash_y_product);
            end
        end

        // The start cap of the subpath sits at its start point, where the first chord begins
        if (state[TAIL]) begin
            point1_x <= 18'(start_x);
            point1_y <= 18'(start_y);
        end

        // Keep the chord for the next join and the end of the subpath
        if (keep_prev) begin
            prev_nx <= cur_nx;
            prev_ny <= cur_ny;
            prev_ox    <= cur_ox;
            prev_oy    <= cur_oy;
            prev_round <= cur_round;
        end

        if ((state[CHORD5] && rec_kind == REC_FIRST && !head_first)
                || (((state[CHORD5] && stroked && width == 12'd0)
                     || (state[BODY3] && !dashed) || state[DASH_DONE])
                    && head_first && !have_first)) begin
            first_nx <= cur_nx;
            first_ny <= cur_ny;
            first_ox    <= cur_ox;
            first_oy    <= cur_oy;
            first_round <= cur_round;
        end
    end

endmodule
