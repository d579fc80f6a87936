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
        logic                 event_full;
        logic [2:0]           depth_wait;
        logic [3:0]           scan;
        logic                 found;
        logic                 curve_over;
        logic                 piece_open;
        logic                 range_piece;
        logic                 piece_final;
        logic [8:0]           range_index;
        logic [LANE_BITS-1:0] lane;
        logic [QW:0]          wr_index;
        logic [3:0]           count;
        logic [10:0]          chords;
        logic [15:0]          seq;
        logic [5:0]           style;
        logic                 dashed;
        logic [1:0]           style_step;
        logic [1:0]           style_got;
        logic [3:0]           dash_count;
        logic                 dash_hit;
        logic                 sub_active;
        logic                 first_piece;
        logic                 first_valid;
        logic                 last_valid;
        logic                 piece_last;
        logic                 piece_closed;
        logic [LANE_BITS:0]   sweep;
        logic [LANE_BITS-1:0] sweep_lane;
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

    tmr_reg #(.WIDTH(LANES * (2 * QW + 4) + 10 + LANE_BITS)) queue_reg (
        .clk, .rst,
        .d({committed_next, rd_pointer_next, out_valid_next, pending_next, in_flight_next, stale_next, queue_bad_next,
            request_next, request_lane_next}),
        .q({committed, rd_pointer, out_valid, pending, in_flight, stale, queue_bad,
            request, request_lane})
    );

    // Input event register. Its ready flag is registered and is high only when the register will be empty.
    // The event is decoded as it enters, so that it can be taken in the next cycle, and a line is then taken
    // every second cycle, as with a two-entry skid buffer.
    logic [2:0]   decoded_kind;
    logic [1:0]   head_segment;
    logic [127:0] head_data;
    logic         push, take, head_valid, decoded_line, line_still;

    assign ev_ready   = c.ev_ready;
    assign push       = ev_valid && c.ev_ready;
    assign head_valid = c.event_full;

    always_ff @(posedge clk)
        if (push) begin
            {head_segment, head_data} <= {ev_segment, ev_data};
            decoded_kind <= ev_kind;
            decoded_line <= ev_segment == 2'd1;
            line_still   <= ev_data[63:32] == ev_data[31:0];
        end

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

    function automatic logic signed [16:0] step(input logic [15:0] p, input logic [15:0] q);
        return 17'(signed'(q)) - 17'(signed'(p));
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

    // A segment is degenerate when every leg is zero. A line can be taken as soon as it is decoded, so it
    // compares its two points directly, while a curve has its three legs by a wait count of 4.
    logic leg_still, curve_still, decoded_degenerate;

    assign leg_still = leg_dx == '0 && leg_dy == '0;

    always_ff @(posedge clk)
        if (leg_first)     curve_still <= leg_still;
        else if (leg_used) curve_still <= curve_still && leg_still;

    assign decoded_degenerate = decoded_line ? line_still : curve_still;

    // Count the chords of the head segment. A line is one chord, a curve 2^d, with d the smallest depth for
    // which m / 4^d + 1 + 12 d <= T. With m = 256 x bend this is bend < ceil((T - 12 d) 4^d / 256).
    function automatic logic [19:0] depth_limit(input int limit, input int depth);
        longint bound;
        bound = (longint'(limit) - 64'sd12 * longint'(depth)) << (2 * depth);
        bound = bound + 64'sd255;
        bound = bound >>> 8;
        return bound > 64'sh000F_FFFF ? 20'hFFFFF : 20'(bound);
    endfunction

    // Take the second differences from the signed steps of the legs, since P2 - 2 P1 + P0 is the step of leg 1
    // less that of leg 0. Both magnitude sums are held from a wait count of 5.
    function automatic logic [17:0] spread(input logic signed [16:0] later, input logic signed [16:0] earlier);
        logic signed [17:0] forward, backward;
        forward  = 18'(later) - 18'(earlier);
        backward = 18'(earlier) - 18'(later);
        return forward < 0 ? 18'(backward) : 18'(forward);
    endfunction

    logic signed [16:0] step_x, step_y, prior_x, prior_y;
    logic [17:0]        bend_x, bend_y;
    logic [18:0]        bend_sum, first_sum;
    logic               cubic_bend, depth_hit, scan_step;
    logic [19:0]        limit, limit_after;

    always_ff @(posedge clk) begin
        if (c.depth_wait <= 3'd2) begin
            step_x  <= step(leg_points[31:16], leg_points[63:48]);
            step_y  <= step(leg_points[15:0], leg_points[47:32]);
            prior_x <= step_x;
            prior_y <= step_y;
        end

        bend_x <= spread(step_x, prior_x);
        bend_y <= spread(step_y, prior_y);

        if (c.depth_wait == 3'd3 || c.depth_wait == 3'd4) bend_sum <= 19'(bend_x) + 19'(bend_y);
        if (c.depth_wait == 3'd4) first_sum <= bend_sum;
        cubic_bend <= head_segment == 2'd3;
    end

    // Try one depth per cycle from a wait count of 5. A bend below the limit for both triples is the larger
    // one below it, so the larger sum is never formed.
    function automatic logic [19:0] scan_limit(input logic cubic, input logic [3:0] depth);
        scan_limit = 20'hFFFFF;
        for (int d = 0; d < 10; d++)
            if (depth == 4'(d)) scan_limit = cubic ? depth_limit(1024, d) : depth_limit(3072, d);
    endfunction

    // Hold the limits of this depth and the next in flops, which keeps the table off the compare. The scan
    // steps in every cycle until it finds the depth, so the next limit is always two depths ahead.
    always_ff @(posedge clk) begin
        limit_after <= c.depth_wait < 3'd5 ? scan_limit(cubic_bend, 4'd1) : scan_limit(cubic_bend, c.scan + 4'd2);
        if (scan_step)                limit <= limit_after;
        else if (c.depth_wait < 3'd5) limit <= scan_limit(cubic_bend, '0);
    end

    assign depth_hit = (20'(first_sum) < limit && (!cubic_bend || 20'(bend_sum) < limit)) || c.scan == 4'd10;
    assign scan_step = c.depth_wait >= 3'd5 && !c.found && !depth_hit;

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

    // Record to write. A style word goes into bits 95:32 of a style entry, where a head has only zeros and
    // fewer sources meet in the multiplexer. Spare bits mark a record and carry its lane, so that a read result
    // finds its way.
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
            R_STYLE:   record = {44'd0, style_wdata, 32'd0};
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

    // A style is dashed when one of its first K lengths is nonzero, K being the count of word 0 up to 8
    logic [7:0] dash_mask;

    always_comb
        for (int k = 0; k < 8; k++) dash_mask[k] = c.dash_count > 4'(k);

    logic [3:0] length_nonzero;

    assign length_nonzero = {queue_rd_data[95:80] != '0, queue_rd_data[79:64] != '0, queue_rd_data[63:48] != '0,
                             queue_rd_data[47:32] != '0};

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

    // Style reads go first
    assign lane_read     = request && !style_rd_en && queue_rd_ready && !flush;
    assign queue_rd_en   = (request || style_rd_en) && queue_rd_ready && !flush;
    assign read_pointer  = rd_pointer[request_lane];
    assign queue_rd_addr = style_rd_en ? {2'b10, style_rd_addr} : {1'b0, 3'(request_lane), read_pointer[QW-1:0]};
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

    // Keep the swept lane in a register, which keeps the lane adder out of the occupancy subtraction
    logic [QW:0] sweep_used;

    assign sweep_used = committed[c.sweep_lane] - rd_pointer[c.sweep_lane];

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
                if (head_valid && (decoded_kind != EV_SEGMENT ||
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
                        n.sweep      = '0;
                        n.sweep_lane = lane_after(c.lane, '0);
                        n.best_used  = '1;
                        n.state      = S_SELECT;
                    end
                    if (finish) n.state = n.piece_last ? S_FIRST : S_TAIL;
                end

            // Read style words 0, 2 and 3 for the dashed flag
            S_STYLE: begin
                if (style_rd_en && queue_rd_ready) n.style_step = c.style_step + 1'b1;
                if (style_result) begin
                    n.style_got = c.style_got + 1'b1;
                    case (c.style_got)
                        2'd0:    n.dash_count = queue_rd_data[59:56];
                        2'd1:    n.dash_hit   = (length_nonzero & dash_mask[3:0]) != '0;
                        default: n.state      = S_COLLECT;
                    endcase
                    if (queue_rd_uncorrectable) n.style_uncorrectable = 1'b1;
                end
            end

            // Sweep the lanes for the one with the fewest entries, the first after the last lane on a tie
            // Take one lane's count per cycle, compare it in the next, and open the piece after the last
            S_SELECT: begin
                n.sweep      = c.sweep + 1'b1;
                n.sweep_lane = lane_after(c.sweep_lane, '0);
                n.sweep_used = sweep_used;
                if (c.sweep != '0 && c.sweep <= (LANE_BITS + 1)'(LANES) && c.sweep_used < c.best_used) begin
                    n.best_lane = lane_after(c.lane, c.sweep - 1'b1);
                    n.best_used = c.sweep_used;
                end
                if (c.sweep == (LANE_BITS + 1)'(LANES + 1)) begin
                    n.sweep      = '0;
                    n.sweep_lane = lane_after(c.lane, '0);
                    n.best_used  = '1;
                    if (c.best_used <= (QW + 1)'(QUEUE - PIECE_MAX)) begin
                        n.lane        = c.best_lane;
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
                // The lane's committed pointer stays on the head's slot until the piece commits
                queue_addr  = {1'b0, 3'(c.lane), committed[c.lane][QW-1:0]};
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
        if (c.depth_wait >= 3'd5 && !c.found) begin
            if (depth_hit) n.found = 1'b1;
            else           n.scan  = c.scan + 1'b1;
        end
        if (!head_valid || take) begin
            n.depth_wait = '0;
            n.scan       = '0;
            n.found      = 1'b0;
        end

        // Take the dashed flag straight from the last style word rather than from the next state
        if (c.state == S_STYLE && style_result && c.style_got == 2'd2)
            n.dashed = c.dash_hit || (length_nonzero & dash_mask[7:4]) != '0;

        // Register the ready flag of the event register
        n.event_full = push || (c.event_full && !take);
        n.ev_ready   = !n.event_full;

        if (frame_start) n.seq = '0;

        if (flush) n = '0;
    end

endmodule
