// Piece cutting and lane dispatch

module dispatch #(
    parameter int LANES      = 8,
    localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    flush,
    input  logic                    frame_start,

    // Path events from fetch
    input  logic                    ev_valid,
    output logic                    ev_ready,
    input  logic [2:0]              ev_kind,
    input  logic [1:0]              ev_segment,
    input  logic [127:0]            ev_data,

    // Style broadcast
    input  logic                    style_we,
    input  logic [7:0]              style_addr,
    input  logic [63:0]             style_wdata,

    // Piece records to the lanes
    output logic [LANES-1:0]        lane_valid,
    input  logic [LANES-1:0]        lane_ready,
    output logic [LANES-1:0][139:0] lane_rec,

    // Order queue entries
    output logic                    oq_valid,
    input  logic                    oq_ready,
    output logic [LANE_BITS-1:0]    oq_lane,
    output logic [15:0]             oq_seq,

    // Dashed pieces to the dash chain
    output logic                    dash_valid,
    input  logic                    dash_ready,
    output logic [LANE_BITS-1:0]    dash_lane,
    output logic                    dash_first,

    output logic                    fetch_done,
    output logic                    style_uncorrectable,
    output logic                    queue_uncorrectable,

    output logic                    scrub_corrected,
    output logic                    scrub_uncorrectable
);

    import fetch_pkg::*;

    // Every lane owns 64 entries of the lane queue RAM, enough for five pieces of twelve records
    localparam int QW         = 6;
    localparam int QUEUE      = 1 << QW;
    localparam int PIECE_MAX  = 12;
    localparam int CHORD_ROOM = 512;
    localparam int RANGE_BITS = 10;

    localparam logic [2:0] S_COLLECT = 3'd0;
    localparam logic [2:0] S_STYLE   = 3'd1;
    localparam logic [2:0] S_SELECT  = 3'd2;
    localparam logic [2:0] S_LEADIN  = 3'd3;
    localparam logic [2:0] S_FIRST   = 3'd4;
    localparam logic [2:0] S_TAIL    = 3'd5;
    localparam logic [2:0] S_HEAD    = 3'd6;
    localparam logic [2:0] S_COMMIT  = 3'd7;

    localparam logic [2:0] R_HEAD    = 3'd0;
    localparam logic [2:0] R_LEADIN  = 3'd1;
    localparam logic [2:0] R_SEGMENT = 3'd2;
    localparam logic [2:0] R_FIRST   = 3'd3;
    localparam logic [2:0] R_TAIL    = 3'd4;
    localparam logic [2:0] R_STYLE   = 3'd5;

    if (LANES < 1 || LANES > 8) begin : lane_count_check
        $error("dispatch takes one to eight lanes");
    end

    // Control state, all triplicated
    typedef struct packed {
        logic [2:0]           state;
        logic                 ev_ready;
        logic [1:0]           skid_wr;
        logic [1:0]           skid_rd;
        logic                 decoded;
        logic [2:0]           depth_wait;
        logic [3:0]           scan;
        logic                 found;
        logic                 curve_over;
        logic                 piece_open;
        logic                 range_piece;
        logic                 piece_final;
        logic [8:0]           range_index;
        logic [LANE_BITS-1:0] lane;
        logic [QW:0]          head_index;
        logic [QW:0]          wr_index;
        logic [3:0]           count;
        logic [10:0]          chords;
        logic [15:0]          seq;
        logic [5:0]           style;
        logic                 dashed;
        logic [1:0]           style_step;
        logic [1:0]           style_got;
        logic [3:0]           dash_count;
        logic [7:0]           dash_nonzero;
        logic                 sub_active;
        logic                 first_piece;
        logic                 first_valid;
        logic                 last_valid;
        logic                 piece_last;
        logic                 piece_closed;
        logic [LANE_BITS:0]   sweep;
        logic [QW:0]          sweep_used;
        logic [LANE_BITS-1:0] best_lane;
        logic [QW:0]          best_used;
        logic                 oq_valid;
        logic                 dash_valid;
        logic [LANE_BITS-1:0] out_lane;
        logic                 out_first;
        logic                 fetch_done;
        logic                 style_uncorrectable;
    } control_t;

    control_t c, n;

    tmr_reg #(.WIDTH($bits(control_t))) control_reg (.clk, .rst, .d(n), .q(c));

    // Lane queue pointers and the read side flags, all triplicated
    logic [LANES-1:0][QW:0] committed, committed_next, rd_pointer, rd_pointer_next;
    logic [LANES-1:0]       out_valid, out_valid_next, pending, pending_next;
    logic [3:0]             in_flight, in_flight_next, stale, stale_next;
    logic                   queue_bad, queue_bad_next;
    logic                   request, request_next;
    logic [LANE_BITS-1:0]   request_lane, request_lane_next;
    logic [QW:0]            request_pointer, request_pointer_next;

    tmr_reg #(.WIDTH(LANES * (2 * QW + 4) + 10 + LANE_BITS + QW + 1)) queue_reg (
        .clk, .rst,
        .d({committed_next, rd_pointer_next, out_valid_next, pending_next, in_flight_next, stale_next, queue_bad_next,
            request_next, request_lane_next, request_pointer_next}),
        .q({committed, rd_pointer, out_valid, pending, in_flight, stale, queue_bad,
            request, request_lane, request_pointer})
    );

    // Input skid buffer, two entries in flops with a registered ready
    logic [132:0] skid0, skid1;
    logic [132:0] event_word;
    logic         push, take, head_valid;
    logic [2:0]   head_kind;
    logic [1:0]   head_segment;
    logic [127:0] head_data;

    assign ev_ready   = c.ev_ready;
    assign push       = ev_valid && c.ev_ready;
    assign head_valid = c.skid_wr != c.skid_rd;
    assign event_word = c.skid_rd[0] ? skid1 : skid0;
    assign {head_kind, head_segment, head_data} = event_word;

    // Degenerate when every point equals the start point, noted as the event enters
    logic entry_degenerate, skid0_degenerate, skid1_degenerate, degenerate;

    always_comb begin
        case (ev_segment)
            2'd1:    entry_degenerate = ev_data[63:32] == ev_data[31:0];
            2'd2:    entry_degenerate = ev_data[63:32] == ev_data[31:0] && ev_data[95:64] == ev_data[31:0];
            default: entry_degenerate = ev_data[63:32] == ev_data[31:0] && ev_data[95:64] == ev_data[31:0] &&
                                        ev_data[127:96] == ev_data[31:0];
        endcase
    end

    always_ff @(posedge clk) begin
        if (push && !c.skid_wr[0]) {skid0, skid0_degenerate} <= {ev_kind, ev_segment, ev_data, entry_degenerate};
        if (push && c.skid_wr[0])  {skid1, skid1_degenerate} <= {ev_kind, ev_segment, ev_data, entry_degenerate};
    end

    assign degenerate = c.skid_rd[0] ? skid1_degenerate : skid0_degenerate;

    // Decode the head event into flops a cycle before it is used. The sequencer waits for the decode, which
    // keeps the skid buffer multiplexer out of the piece counters.
    logic [2:0] decoded_kind;
    logic       decoded_line, decoded_degenerate;

    always_ff @(posedge clk) begin
        decoded_kind       <= head_kind;
        decoded_line       <= head_segment == 2'd1;
        decoded_degenerate <= degenerate;
    end

    // Count the chords of the head segment. A line is one chord, a curve 2^d, with d the smallest depth for
    // which m / 4^d + 1 + 12 d <= T. With m = 256 x bend this is bend < ceil((T - 12 d) 4^d / 256).
    function automatic logic [19:0] depth_limit(input int limit, input int depth);
        longint bound;
        bound = (longint'(limit) - 64'sd12 * longint'(depth)) << (2 * depth);
        bound = bound + 64'sd255;
        bound = bound >>> 8;
        return bound > 64'sh000F_FFFF ? 20'hFFFFF : 20'(bound);
    endfunction

    // Take three cycles for the second differences, their magnitude sums and the larger sum, then try one
    // depth per cycle
    function automatic logic [18:0] magnitude(input logic signed [17:0] low, input logic signed [17:0] high);
        return 19'(low < 0 ? -low : low) + 19'(high < 0 ? -high : high);
    endfunction

    function automatic logic signed [17:0] second_difference(input logic [15:0] p, input logic [15:0] q,
                                                             input logic [15:0] r);
        return 18'(signed'(p)) - 18'(signed'(q)) - 18'(signed'(q)) + 18'(signed'(r));
    endfunction

    logic signed [17:0] first_low, first_high, second_low, second_high;
    logic [18:0]        first_sum, second_sum, bend_most;
    logic               cubic_difference, cubic_sum, cubic_bend;
    logic               depth_hit;
    logic [19:0]        limit;

    always_ff @(posedge clk) begin
        first_low        <= second_difference(head_data[15:0], head_data[47:32], head_data[79:64]);
        first_high       <= second_difference(head_data[31:16], head_data[63:48], head_data[95:80]);
        second_low       <= second_difference(head_data[47:32], head_data[79:64], head_data[111:96]);
        second_high      <= second_difference(head_data[63:48], head_data[95:80], head_data[127:112]);
        cubic_difference <= head_segment == 2'd3;

        first_sum  <= magnitude(first_low, first_high);
        second_sum <= magnitude(second_low, second_high);
        cubic_sum  <= cubic_difference;

        bend_most  <= cubic_sum && second_sum > first_sum ? second_sum : first_sum;
        cubic_bend <= cubic_sum;
    end

    always_comb begin
        limit = 20'hFFFFF;
        for (int d = 0; d < 10; d++)
            if (c.scan == 4'(d)) limit = cubic_bend ? depth_limit(1024, d) : depth_limit(3072, d);
    end

    assign depth_hit = 20'(bend_most) < limit || c.scan == 4'd10;

    // Estimate the control-polygon length of the head segment from above, one leg a cycle. Leg k is taken
    // while the wait count is k, its length a cycle later and its sum a cycle after that, so the estimate is
    // complete at a count of 5 and its range count and last-range test at 7.
    // Form both differences side by side and pick the positive one, so that no negation follows the subtraction
    function automatic logic [16:0] distance(input logic [15:0] p, input logic [15:0] q);
        logic signed [16:0] forward, backward;
        forward  = 17'(signed'(q)) - 17'(signed'(p));
        backward = 17'(signed'(p)) - 17'(signed'(q));
        return forward < 0 ? 17'(backward) : 17'(forward);
    endfunction

    function automatic logic [16:0] leg_length(input logic [16:0] dx, input logic [16:0] dy);
        logic [16:0] larger, smaller;
        larger  = dx > dy ? dx : dy;
        smaller = dx > dy ? dy : dx;
        return larger + 17'((18'(smaller) + 18'd1) >> 1);
    endfunction

    logic [1:0]  leg_index;
    logic [63:0] leg_points;
    logic [16:0] leg_dx, leg_dy, leg;
    logic        leg_used, leg_first, leg_sum_first, leg_sum_used;
    logic [18:0] estimate;
    logic        range_over, range_last, split, whole;
    logic [8:0]  last_range;

    assign leg_index  = c.depth_wait[1:0];
    assign leg_points = leg_index == 2'd0 ? head_data[63:0]
                      : leg_index == 2'd1 ? head_data[95:32] : head_data[127:64];

    always_ff @(posedge clk) begin
        leg_dx    <= distance(leg_points[31:16], leg_points[63:48]);
        leg_dy    <= distance(leg_points[15:0], leg_points[47:32]);
        leg_used  <= c.depth_wait[2] == 1'b0 && leg_index != 2'd3 && 2'(leg_index) < head_segment;
        leg_first <= c.depth_wait == 3'd0;

        leg           <= leg_length(leg_dx, leg_dy);
        leg_sum_used  <= leg_used;
        leg_sum_first <= leg_first;

        if (leg_sum_first)     estimate <= leg_sum_used ? 19'(leg) : '0;
        else if (leg_sum_used) estimate <= estimate + 19'(leg);

        // Split into ranges of 1024 when (E - 1) >> 10 is not zero, which is E above 1024
        range_over <= estimate != '0 && (estimate - 19'd1) >> RANGE_BITS != '0;
        last_range <= 9'((estimate - 19'd1) >> RANGE_BITS);
        range_last <= c.range_index == last_range;

        // Register the split and whether the segment is taken, which keeps the estimate off the take decision
        split <= c.dashed && range_over;
        whole <= !(c.dashed && range_over) || c.range_index == last_range;
    end

    logic [10:0] segment_chords;
    logic        chords_over;

    assign segment_chords = decoded_line ? 11'd1 : 11'd1 << c.scan;
    // A line goes over with 512 chords in the piece. A curve's sum is taken a cycle ahead, since the curve
    // waits for its depth anyway.
    assign chords_over = decoded_line ? c.chords >= 11'(CHORD_ROOM) : c.curve_over;

    // Segment registers: lead-in of the next piece, first segment of the subpath, subpath start
    logic [129:0] last_segment, first_segment;
    logic [31:0]  start_point;
    logic [11:0]  attribute;
    logic         keep_last, keep_first, keep_start, keep_attribute;

    always_ff @(posedge clk) begin
        if (keep_last)      last_segment  <= {head_segment, head_data};
        if (keep_first)     first_segment <= {head_segment, head_data};
        if (keep_start)     start_point   <= head_data[31:0];
        if (keep_attribute) attribute     <= head_data[75:64];
    end

    // Style table reads, word 0, 2 and 3 of the style for the dashed flag
    logic       style_rd_en;
    logic [7:0] style_rd_addr;

    assign style_rd_en   = c.state == S_STYLE && c.style_step != 2'd3 && !flush;
    assign style_rd_addr = {c.style, c.style_step == 2'd0 ? 2'd0 : c.style_step + 2'd1};

    // A style is dashed when one of its first K lengths is nonzero
    logic [3:0] dash_limit;
    logic [7:0] dash_mask;

    assign dash_limit = c.dash_count > 4'd8 ? 4'd8 : c.dash_count;
    assign dash_mask  = 8'((9'd1 << dash_limit) - 9'd1);

    // Record to write. A style word goes into the low word of a style entry. Spare bits mark a record and
    // carry its lane, so that a read result finds its way.
    logic [2:0]   record_kind;
    logic [139:0] record;
    logic         queue_we;
    logic [9:0]   queue_addr;

    function automatic logic [139:0] segment_record(input logic [2:0] kind, input logic [129:0] segment);
        return {kind, 3'b000, segment[129:128], 4'b0000, segment[127:0]};
    endfunction

    always_comb begin
        case (record_kind)
            R_HEAD:    record = {3'd0, c.first_piece, c.piece_last, c.piece_closed, 6'd0,
                                 start_point, 51'd0, c.piece_final, c.range_piece ? c.range_index : 9'd0,
                                 c.dashed, attribute, c.style, c.seq};
            R_LEADIN:  record = segment_record(R_LEADIN, last_segment);
            R_SEGMENT: record = segment_record(R_SEGMENT, {head_segment, head_data});
            R_FIRST:   record = segment_record(R_FIRST, first_segment);
            R_STYLE:   record = 140'(style_wdata);
            default:   record = {R_TAIL, 137'd0};
        endcase
    end

    // Lane queues in the lower half of the RAM, one region per lane, and the style table above them. The style
    // copy is written while the engine is idle, so it never meets a record write.
    logic          queue_rd_en, queue_rd_ready, queue_rd_valid, queue_rd_uncorrectable, lane_read;
    logic [9:0]    queue_rd_addr;
    /* verilator lint_off UNUSEDSIGNAL */
    // The spare bits of an entry carry only its mark and lane
    logic [191:0]  queue_rd_data;
    logic          queue_rd_corrected;
    /* verilator lint_on UNUSEDSIGNAL */

    // Stage every write for a cycle, which keeps the record multiplexer apart from the RAM's encoders
    logic         write_q;
    logic [9:0]   write_addr_q;
    logic [144:0] write_data_q;

    tmr_reg #(.WIDTH(11)) write_reg (
        .clk, .rst,
        .d({queue_we || style_we, style_we ? {2'b10, style_addr} : queue_addr}),
        .q({write_q, write_addr_q})
    );

    always_ff @(posedge clk) write_data_q <= {!style_we, 4'(c.lane), record};

    ram72 #(.DEPTH(1024), .AW(10), .WORDS(3)) lane_queue (
        .clk, .rst, .scrub_enable(1'b1),
        .wr_en(write_q), .wr_addr(write_addr_q), .wr_data(192'(write_data_q)),
        .rd_en(queue_rd_en), .rd_bank(1'b0), .rd_addr(queue_rd_addr),
        .rd_ready(queue_rd_ready), .rd_valid(queue_rd_valid), .rd_data(queue_rd_data),
        .rd_corrected(queue_rd_corrected), .rd_uncorrectable(queue_rd_uncorrectable),
        .scrub_corrected, .scrub_uncorrectable
    );

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (style_we && queue_we) $error("dispatch: style copy meets a record write");
`endif

    // Read each lane's next record into its output register while the register is free
    logic [LANE_BITS-1:0] read_lane, result_lane;
    logic [LANES-1:0]     wants;
    logic [QW:0]          read_pointer;
    logic                 live, style_result;

    // Choose the next read a cycle ahead, leaving out the lane whose read goes now
    always_comb begin
        for (int l = 0; l < LANES; l++)
            wants[l] = !out_valid[l] && !pending[l] && rd_pointer[l] != committed[l] &&
                       !(lane_read && request_lane == LANE_BITS'(l));
        read_lane = '0;
        for (int l = LANES - 1; l >= 0; l--)
            if (wants[l]) read_lane = LANE_BITS'(l);
    end

    assign request_next         = wants != '0 && !flush;
    assign request_lane_next    = read_lane;
    assign request_pointer_next = rd_pointer[read_lane];

    // Style reads go first
    assign lane_read     = request && !style_rd_en && queue_rd_ready && !flush;
    assign queue_rd_en   = (request || style_rd_en) && queue_rd_ready && !flush;
    assign read_pointer  = request_pointer;
    assign queue_rd_addr = style_rd_en ? {2'b10, style_rd_addr} : {1'b0, 3'(request_lane), request_pointer[QW-1:0]};
    assign result_lane   = LANE_BITS'(queue_rd_data[143:140]);
    assign live          = queue_rd_valid && stale == '0 && !flush && queue_rd_data[144];
    assign style_result  = queue_rd_valid && stale == '0 && !flush && !queue_rd_data[144];

    logic [LANES-1:0][135:0] out_rec;

    for (genvar l = 0; l < LANES; l++) begin : lane
        always_ff @(posedge clk)
            if (live && result_lane == LANE_BITS'(l))
                out_rec[l] <= {queue_rd_data[139:132], queue_rd_data[127:0]};

        assign lane_valid[l] = out_valid[l];
        assign lane_rec[l]   = {out_rec[l][135:128], 4'd0, out_rec[l][127:0]};
    end

    always_comb begin
        committed_next  = committed;
        rd_pointer_next = rd_pointer;
        out_valid_next  = out_valid & ~lane_ready;
        pending_next    = pending;
        in_flight_next  = in_flight + 4'(queue_rd_en) - 4'(queue_rd_valid);
        stale_next      = stale;
        queue_bad_next  = queue_rd_valid && stale == '0 && !flush && queue_rd_uncorrectable;

        if (queue_rd_valid && stale != '0) stale_next = stale - 1'b1;
        if (lane_read) begin
            rd_pointer_next[request_lane] = read_pointer + 1'b1;
            pending_next[request_lane]    = 1'b1;
        end
        if (live) begin
            out_valid_next[result_lane] = 1'b1;
            pending_next[result_lane]   = 1'b0;
        end
        if (c.state == S_COMMIT) committed_next[c.lane] = c.wr_index;

        // Reads still in flight come back stale after a flush
        if (flush) begin
            committed_next  = '0;
            rd_pointer_next = '0;
            out_valid_next  = '0;
            pending_next    = '0;
            stale_next      = in_flight - 4'(queue_rd_valid);
        end
    end

    // Room for a whole piece in the chosen lane, counting entries not yet read. The sweep starts after the
    // last lane chosen, so that lanes with equal room take pieces in turn.
    function automatic logic [LANE_BITS-1:0] lane_after(input logic [LANE_BITS-1:0] last_lane,
                                                        input logic [LANE_BITS:0] offset);
        logic [LANE_BITS+1:0] index;
        index = (LANE_BITS + 2)'(last_lane) + (LANE_BITS + 2)'(offset) + 1'b1;
        if (index >= (LANE_BITS + 2)'(LANES)) index = index - (LANE_BITS + 2)'(LANES);
        if (index >= (LANE_BITS + 2)'(LANES)) index = index - (LANE_BITS + 2)'(LANES);
        return LANE_BITS'(index);
    endfunction

    logic [LANE_BITS-1:0] sweep_lane;
    logic [QW:0]          sweep_used;

    assign sweep_lane = lane_after(c.lane, c.sweep);
    assign sweep_used = committed[sweep_lane] - rd_pointer[sweep_lane];

    assign oq_valid            = c.oq_valid;
    assign oq_lane             = c.out_lane;
    assign oq_seq              = c.seq;
    assign dash_valid          = c.dash_valid;
    assign dash_lane           = c.out_lane;
    assign dash_first          = c.out_first;
    assign fetch_done          = c.fetch_done;
    assign style_uncorrectable = c.style_uncorrectable;
    assign queue_uncorrectable = queue_bad;

    // Sequence pieces
    always_comb begin
        logic                 finish, open_piece;

        n = c;
        n.fetch_done          = 1'b0;
        n.style_uncorrectable = 1'b0;
        take                  = 1'b0;
        keep_last             = 1'b0;
        keep_first            = 1'b0;
        keep_start            = 1'b0;
        keep_attribute        = 1'b0;
        record_kind           = style_we ? R_STYLE : R_SEGMENT;
        queue_we              = 1'b0;
        queue_addr            = {1'b0, 3'(c.lane), c.wr_index[QW-1:0]};
        finish                = 1'b0;
        open_piece            = 1'b0;

        // A piece's number advances once its order queue entry has gone
        if (c.oq_valid && oq_ready) begin
            n.oq_valid = 1'b0;
            n.seq      = c.seq + 1'b1;
        end
        if (dash_ready) n.dash_valid = 1'b0;

        case (c.state)
            S_COLLECT:
                if (c.decoded && (decoded_kind != EV_SEGMENT ||
                                  ((c.found || decoded_line) && (!c.dashed || c.depth_wait == 3'd7)))) begin
                    case (decoded_kind)
                        EV_SEGMENT:
                            if (!c.piece_open) begin
                                open_piece = 1'b1;
                            end else if (c.range_piece || c.count == 4'd8 ||
                                         (c.count != '0 && (chords_over || split))) begin
                                n.piece_last   = 1'b0;
                                n.piece_closed = 1'b0;
                                finish         = 1'b1;
                            end else begin
                                // Write the segment and keep the lead-in and first segment. A split segment
                                // is written once per range and taken with its last range.
                                take        = whole;
                                if (split) begin
                                    n.range_piece = 1'b1;
                                    n.piece_final = range_last;
                                end
                                n.wr_index  = c.wr_index + 1'b1;
                                n.count     = c.count + 1'b1;
                                n.chords    = c.chords + segment_chords;
                                if (!c.sub_active) begin
                                    n.sub_active = 1'b1;
                                    n.first_valid = !decoded_degenerate;
                                    n.last_valid  = !decoded_degenerate;
                                    keep_start    = 1'b1;
                                end else if (!decoded_degenerate) begin
                                    n.last_valid  = 1'b1;
                                    n.first_valid = 1'b1;
                                end
                                if (!decoded_degenerate) begin
                                    keep_last = 1'b1;
                                    if (!c.sub_active || !c.first_valid) keep_first = 1'b1;
                                end
                            end

                        EV_CLOSE:
                            if (!c.sub_active) begin
                                take = 1'b1;
                            end else if (!c.piece_open) begin
                                open_piece = 1'b1;
                            end else begin
                                take           = 1'b1;
                                n.piece_last   = 1'b1;
                                n.piece_closed = 1'b1;
                                finish         = 1'b1;
                            end

                        default:
                            if (c.piece_open) begin
                                n.piece_last   = 1'b1;
                                n.piece_closed = 1'b0;
                                finish         = 1'b1;
                            end else if (decoded_kind != EV_END || (!c.oq_valid && !c.dash_valid)) begin
                                take         = 1'b1;
                                n.sub_active = 1'b0;
                                case (decoded_kind)
                                    EV_PATH: begin
                                        n.style        = head_data[81:76];
                                        keep_attribute = 1'b1;
                                        n.style_step   = '0;
                                        n.style_got    = '0;
                                        n.state        = S_STYLE;
                                    end
                                    EV_MOVE: begin
                                        n.sub_active  = 1'b1;
                                        n.first_piece = 1'b1;
                                        n.first_valid = 1'b0;
                                        n.last_valid  = 1'b0;
                                        keep_start    = 1'b1;
                                    end
                                    // Report the end once the last order queue entry has left
                                    EV_END:
                                        n.fetch_done = 1'b1;
                                    EV_BREAK: ;
                                    default: ;
                                endcase
                            end
                    endcase

                    // A segment that opens a subpath begins its first piece
                    if (open_piece) begin
                        if (!c.sub_active) n.first_piece = 1'b1;
                        n.sweep     = '0;
                        n.best_used = '1;
                        n.state     = S_SELECT;
                    end
                    if (finish) n.state = n.piece_last ? S_FIRST : S_TAIL;
                end

            // Read style words 0, 2 and 3 for the dashed flag
            S_STYLE: begin
                if (style_rd_en && queue_rd_ready) n.style_step = c.style_step + 1'b1;
                if (style_result) begin
                    n.style_got = c.style_got + 1'b1;
                    case (c.style_got)
                        2'd0:    n.dash_count = queue_rd_data[27:24];
                        2'd1:    n.dash_nonzero[3:0] = {queue_rd_data[63:48] != '0, queue_rd_data[47:32] != '0,
                                                        queue_rd_data[31:16] != '0, queue_rd_data[15:0] != '0};
                        default: begin
                            n.dash_nonzero[7:4] = {queue_rd_data[63:48] != '0, queue_rd_data[47:32] != '0,
                                                   queue_rd_data[31:16] != '0, queue_rd_data[15:0] != '0};
                            n.state = S_COLLECT;
                        end
                    endcase
                    if (queue_rd_uncorrectable) n.style_uncorrectable = 1'b1;
                end
            end

            // Sweep the lanes for the one with the fewest entries, the first after the last lane on a tie
            // Take one lane's count per cycle, compare it in the next, and open the piece after the last
            S_SELECT: begin
                n.sweep      = c.sweep + 1'b1;
                n.sweep_used = sweep_used;
                if (c.sweep != '0 && c.sweep <= (LANE_BITS + 1)'(LANES) && c.sweep_used < c.best_used) begin
                    n.best_lane = lane_after(c.lane, c.sweep - 1'b1);
                    n.best_used = c.sweep_used;
                end
                if (c.sweep == (LANE_BITS + 1)'(LANES + 1)) begin
                    n.sweep     = '0;
                    n.best_used = '1;
                    if (c.best_used <= (QW + 1)'(QUEUE - PIECE_MAX)) begin
                        n.lane        = c.best_lane;
                        n.head_index  = committed[c.best_lane];
                        n.wr_index    = committed[c.best_lane] + 1'b1;
                        n.piece_open  = 1'b1;
                        n.range_piece = 1'b0;
                        n.piece_final = 1'b1;
                        n.count       = '0;
                        n.chords      = 11'd5;
                        // Only range 0 of a split segment carries the lead-in
                        n.state       = c.sub_active && c.last_valid && c.range_index == '0 ? S_LEADIN
                                                                                          : S_COLLECT;
                    end
                end
            end

            // Write the lead-in after the head's slot
            S_LEADIN: begin
                record_kind = R_LEADIN;
                queue_we    = 1'b1;
                n.wr_index  = c.wr_index + 1'b1;
                n.state     = S_COLLECT;
            end

            // Close the piece: first segment, tail, then the head into its slot
            S_FIRST: begin
                record_kind = R_FIRST;
                queue_we    = c.first_valid;
                n.wr_index  = c.wr_index + (QW + 1)'(c.first_valid);
                n.state     = S_TAIL;
            end

            S_TAIL: begin
                record_kind = R_TAIL;
                queue_we    = 1'b1;
                n.wr_index  = c.wr_index + 1'b1;
                n.state     = S_HEAD;
            end

            S_HEAD: begin
                record_kind = R_HEAD;
                queue_addr  = {1'b0, 3'(c.lane), c.head_index[QW-1:0]};
                if (!c.oq_valid) begin
                    queue_we = 1'b1;
                    n.state  = S_COMMIT;
                end
            end

            // Hand the piece to its lane, the order queue and the dash chain together
            default:
                if (!c.oq_valid && !c.dash_valid) begin
                    n.oq_valid    = 1'b1;
                    n.dash_valid  = c.dashed;
                    n.out_lane    = c.lane;
                    n.out_first   = c.first_piece;
                    n.piece_open  = 1'b0;
                    n.first_piece = 1'b0;
                    if (c.piece_last) n.sub_active = 1'b0;
                    if (c.range_piece) n.range_index = c.piece_final ? 9'd0 : c.range_index + 9'd1;
                    n.state       = S_COLLECT;
                end
        endcase

        // Write every event at the write index while a piece is open, so that the write enable depends on
        // voted state alone. Only a segment that is taken advances the index past it.
        if (c.state == S_COLLECT && c.piece_open) queue_we = 1'b1;

        n.curve_over = 12'(c.chords) + 12'(11'd1 << c.scan) > 12'(CHORD_ROOM);

        // Count the chords of a curve, trying each depth in turn
        n.depth_wait = c.depth_wait == 3'd7 ? 3'd7 : c.depth_wait + 1'b1;
        if (c.depth_wait >= 3'd3 && !c.found) begin
            if (depth_hit) n.found = 1'b1;
            else           n.scan  = c.scan + 1'b1;
        end
        if (!head_valid || take) begin
            n.depth_wait = '0;
            n.scan       = '0;
            n.found      = 1'b0;
        end
        n.decoded = head_valid && !take;

        // Take the dashed flag straight from the last style word rather than from the next state
        if (c.state == S_STYLE && style_result && c.style_got == 2'd2)
            n.dashed = ({queue_rd_data[63:48] != '0, queue_rd_data[47:32] != '0, queue_rd_data[31:16] != '0,
                         queue_rd_data[15:0] != '0, c.dash_nonzero[3:0]} & dash_mask) != '0;

        // Step the skid buffer and register its ready flag
        if (push) n.skid_wr = c.skid_wr + 1'b1;
        if (take) n.skid_rd = c.skid_rd + 1'b1;
        n.ev_ready = 2'(n.skid_wr - n.skid_rd) != 2'd2;

        if (frame_start) n.seq = '0;

        if (flush) n = '0;
    end

endmodule
