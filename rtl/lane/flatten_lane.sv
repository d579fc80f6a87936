// Flattening lane

module flatten_lane
    import flatten_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         flush,

    input  logic         in_valid,
    output logic         in_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    // Bits 131:128 are unused in every piece record kind
    input  logic [139:0] in_rec,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic         out_valid,
    input  logic         out_ready,
    output logic [164:0] out_rec,

    output logic         stack_uncorrectable,
    output logic         scrub_corrected,
    output logic         scrub_uncorrectable
);

    // Control state
    flatten_state_t state, state_next;
    logic [3:0]     state_bits;
    logic [3:0]     stack_pointer, stack_pointer_next;
    logic [1:0]     stack_word, stack_word_next;
    logic [3:0]     depth, depth_next;
    logic [1:0]     reads_out, reads_out_next;
    logic [1:0]     role, role_next;
    logic           cubic, cubic_next;
    logic           line, line_next;
    logic           nonzero, nonzero_next;
    logic           lead_valid, lead_valid_next;
    logic           out_valid_q, out_valid_next;
    logic           request_valid, request_valid_next;
    logic           dashed, dashed_next;
    logic           last, last_next;
    logic           closed, closed_next;
    logic           seen_segment, seen_segment_next;
    logic           closing_done, closing_done_next;
    logic           final_range, final_range_next;

    tmr_reg #(.WIDTH(4)) state_reg         (.clk, .rst, .d(state_next),         .q(state_bits));
    tmr_reg #(.WIDTH(4)) stack_pointer_reg (.clk, .rst, .d(stack_pointer_next), .q(stack_pointer));
    tmr_reg #(.WIDTH(2)) stack_word_reg    (.clk, .rst, .d(stack_word_next),    .q(stack_word));
    tmr_reg #(.WIDTH(4)) depth_reg         (.clk, .rst, .d(depth_next),         .q(depth));
    tmr_reg #(.WIDTH(2)) reads_out_reg     (.clk, .rst, .d(reads_out_next),     .q(reads_out));
    tmr_reg #(.WIDTH(2)) role_reg          (.clk, .rst, .d(role_next),          .q(role));
    tmr_reg #(.WIDTH(6)) node_flag_reg (
        .clk, .rst,
        .d({cubic_next, line_next, nonzero_next, lead_valid_next, out_valid_next, request_valid_next}),
        .q({cubic, line, nonzero, lead_valid, out_valid_q, request_valid})
    );
    tmr_reg #(.WIDTH(6)) piece_flag_reg (
        .clk, .rst,
        .d({dashed_next, last_next, closed_next, seen_segment_next, closing_done_next, final_range_next}),
        .q({dashed, last, closed, seen_segment, closing_done, final_range})
    );

    assign state = flatten_state_t'(state_bits);

    // Datapath registers
    point_t             node [4];
    point_t             node_next [4];
    point_t             inner1, inner2, leaf_last;
    logic [31:0]        end_point, prev_end, start_point, length_sum;
    logic [2:0]         request_kind;
    logic [31:0]        request_start, request_end;
    logic signed [16:0] request_dx, request_dy;

    function automatic point_t widen(input logic [31:0] packed_point);
        return {packed_point[31:16], 8'd0, packed_point[15:0], 8'd0};
    endfunction

    function automatic point_t midpoint(input point_t p, input point_t q);
        logic signed [24:0] sum_x, sum_y;
        sum_x = {p.x[23], p.x} + {q.x[23], q.x};
        sum_y = {p.y[23], p.y} + {q.y[23], q.y};
        return {24'(sum_x >>> 1), 24'(sum_y >>> 1)};
    endfunction

    function automatic logic [49:0] outer_sum(input point_t p, input point_t r);
        return {{p.x[23], p.x} + {r.x[23], r.x}, {p.y[23], p.y} + {r.y[23], r.y}};
    endfunction

    // Both flatness limits are under 4096, so a second difference of 4096 or more fails the test at once
    // and only its low 14 bits are kept, with a flag for the pair that is in range
    function automatic logic [28:0] second_differences(input logic signed [24:0] outer_x,
                                                       input logic signed [24:0] outer_y, input point_t q);
        logic signed [25:0] u, v;
        u = {outer_x[24], outer_x} - {q.x[23], q.x, 1'b0};
        v = {outer_y[24], outer_y} - {q.y[23], q.y, 1'b0};
        return {(u[25:12] == '0 || u[25:12] == '1) && (v[25:12] == '0 || v[25:12] == '1), u[13:0], v[13:0]};
    endfunction

    // Test |u| + |v| <= limit as |u + v| <= limit and |u - v| <= limit, which is the same
    function automatic logic in_range(input logic signed [13:0] value, input int limit);
        return value >= 14'(-limit) && value <= 14'(limit);
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    // Bits below the rounding bit do not affect the result
    function automatic logic [31:0] round_point(input point_t p);
        return {p.x[23:8] + 16'(p.x[7]), p.y[23:8] + 16'(p.y[7])};
    endfunction

    function automatic logic [31:0] truncate_point(input point_t p);
        return {p.x[23:8], p.y[23:8]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Evaluate a node in free-running stages: the outer sums and copies of the inner points, then the
    // flatness flags. The node registers split the node in place meanwhile, so the original points are
    // used only in the first stage.
    point_t             last_point;
    logic signed [24:0] outer1_x, outer1_y, outer2_x, outer2_y;
    logic               bounded1, bounded2, quad_flat, cubic_flat;
    logic signed [13:0] diff1_x, diff1_y, diff2_x, diff2_y;
    logic signed [13:0] sum1, sum2, difference1, difference2;

    assign {bounded1, diff1_x, diff1_y} = second_differences(outer1_x, outer1_y, inner1);
    assign {bounded2, diff2_x, diff2_y} = second_differences(outer2_x, outer2_y, inner2);
    assign last_point  = cubic ? node[3] : node[2];
    assign sum1        = diff1_x + diff1_y;
    assign difference1 = diff1_x - diff1_y;
    assign sum2        = diff2_x + diff2_y;
    assign difference2 = diff2_x - diff2_y;

    always_ff @(posedge clk) begin
        {outer1_x, outer1_y} <= outer_sum(node[0], node[2]);
        {outer2_x, outer2_y} <= outer_sum(node[1], node[3]);
        inner1               <= node[1];
        inner2               <= node[2];

        quad_flat  <= bounded1 && in_range(sum1, QUAD_LIMIT) && in_range(difference1, QUAD_LIMIT);
        cubic_flat <= bounded1 && in_range(sum1, CUBIC_LIMIT) && in_range(difference1, CUBIC_LIMIT) &&
                      bounded2 && in_range(sum2, CUBIC_LIMIT) && in_range(difference2, CUBIC_LIMIT);
    end

    // Keep the end point for the chord and the last point for the next node's P0
    always_ff @(posedge clk)
        if (state == EVAL1) begin
            end_point <= round_point(last_point);
            leaf_last <= last_point;
        end

    logic flat;

    assign flat = depth >= 4'(DEPTH_LIMIT) || (cubic ? cubic_flat : quad_flat);

    // Subdivision stack
    logic [STACK_AW-1:0] stack_addr;
    logic                stack_ready, stack_valid, stack_uncorrectable_word;
    /* verilator lint_off UNUSEDSIGNAL */
    // Padding bits of the stack words are written as zero and never read
    logic [63:0]         stack_read_data;
    // A corrected read needs no action, because the RAM has already repaired the data
    logic                stack_corrected;
    /* verilator lint_on UNUSEDSIGNAL */

    // Address the stack from the voted pointer and word alone, with no flop in between
    assign stack_addr = STACK_AW'({stack_pointer, stack_word});

    // Write the words of the right child as the node registers pass them, whether or not the node splits,
    // to the free entry above the stack pointer
    logic stack_write, stack_read;

    assign stack_write = !line && (state == EVAL1 || state == EVAL2 || (state == EVAL3 && cubic));
    assign stack_read  = state == POP;

    // Use a depth above 512 so that the walker writes back through the second port, which saves the write-back
    // multiplexer in front of the encoder
    ram72 #(.DEPTH(1024), .AW(STACK_AW + 1)) stack (
        .clk, .rst, .scrub_enable(1'b1),
        .wr_en(stack_write), .wr_addr({1'b0, stack_addr}), .wr_data({12'd0, depth, last_point}),
        .rd_en(stack_read), .rd_bank(1'b0), .rd_addr({1'b0, stack_addr}), .rd_ready(stack_ready),
        .rd_valid(stack_valid), .rd_data(stack_read_data),
        .rd_corrected(stack_corrected), .rd_uncorrectable(stack_uncorrectable_word),
        .scrub_corrected, .scrub_uncorrectable
    );

    // Chord normal and length. A chord leaves the request register when the output register is free,
    // and its kind and ends wait there for the normal and length.
    logic               output_free, norm_ready, norm_take, nx_valid, ny_valid, len_valid;
    logic signed [17:0] norm_value;
    logic [16:0]        norm_length;

    assign output_free = !out_valid_q || out_ready;
    assign norm_take   = request_valid && output_free && norm_ready;

    chord_norm normal_unit (
        .clk, .rst, .flush,
        .in_valid(request_valid && output_free), .in_ready(norm_ready), .dx(request_dx), .dy(request_dy),
        .nx_valid, .ny_valid, .len_valid, .normal(norm_value), .len(norm_length)
    );

    // Decide the next control state
    logic       accept, close_needed, leaf_go, close_go, tail_go, chord_done, last_word;
    logic [2:0] in_kind;
    logic [1:0] in_shape;

    assign in_kind  = in_rec[139:137];
    assign in_shape = in_rec[133:132];

    assign in_ready     = state == IDLE && !out_valid_q && !rst && !flush;
    assign accept       = in_valid && in_ready;
    assign close_needed = last && closed && seen_segment && !closing_done && prev_end != start_point;
    assign leaf_go      = !(nonzero && request_valid) && reads_out == 2'd0;
    assign close_go     = !request_valid;
    assign tail_go      = output_free && !request_valid && norm_ready;
    assign chord_done   = nonzero && role == KIND_FIRST[1:0];
    assign last_word    = stack_word == (cubic ? 2'd2 : 2'd1);

    assign stack_uncorrectable = state == POP_WAIT && stack_valid && stack_uncorrectable_word;

    always_comb begin
        state_next         = state;
        stack_pointer_next = stack_pointer;
        stack_word_next    = '0;
        depth_next         = depth;
        reads_out_next     = reads_out + 2'(stack_read && stack_ready) - 2'(stack_valid);
        role_next          = role;
        cubic_next         = cubic;
        line_next          = line;
        nonzero_next       = end_point != prev_end;
        lead_valid_next    = lead_valid;
        out_valid_next     = (out_valid_q && !out_ready) || len_valid;
        request_valid_next = request_valid && !norm_take;
        dashed_next        = dashed;
        last_next          = last;
        closed_next        = closed;
        seen_segment_next  = seen_segment;
        closing_done_next  = closing_done;
        final_range_next   = final_range;

        case (state)
            IDLE:
                if (accept) begin
                    role_next          = in_kind[1:0];
                    stack_pointer_next = '0;
                    depth_next         = '0;
                    cubic_next         = in_shape == 2'd3;
                    line_next          = in_shape != 2'd2 && in_shape != 2'd3;
                    lead_valid_next    = 1'b0;
                    case (in_kind)
                        KIND_HEAD: begin
                            out_valid_next    = 1'b1;
                            dashed_next       = in_rec[34];
                            last_next         = in_rec[135];
                            closed_next       = in_rec[134];
                            seen_segment_next = 1'b0;
                            closing_done_next = 1'b0;
                            final_range_next  = in_rec[44];
                        end
                        KIND_LEAD_IN:
                            state_next = EVAL1;
                        KIND_SEGMENT: begin
                            state_next        = EVAL1;
                            seen_segment_next = 1'b1;
                        end
                        KIND_FIRST: begin
                            if (close_needed) state_next = CLOSE;
                            else              state_next = EVAL1;
                            closing_done_next = 1'b1;
                        end
                        KIND_TAIL:
                            if (close_needed) state_next = CLOSE;
                            else              state_next = TAIL;
                        default: ;
                    endcase
                end

            EVAL1: begin
                state_next      = EVAL2;
                stack_word_next = 2'd1;
            end

            EVAL2: begin
                if (line) state_next = LEAF;
                else      state_next = EVAL3;
                stack_word_next = 2'd2;
            end

            // Keep the pushed entry and go on with the left child, which the node registers now hold
            EVAL3:
                if (flat)
                    state_next = LEAF;
                else begin
                    state_next         = EVAL1;
                    stack_pointer_next = stack_pointer + 4'd1;
                    depth_next         = depth + 4'd1;
                end

            LEAF:
                if (leaf_go) begin
                    if (nonzero && role != KIND_LEAD_IN[1:0])
                        request_valid_next = 1'b1;
                    if (nonzero && role == KIND_LEAD_IN[1:0])
                        lead_valid_next = 1'b1;
                    if (chord_done)
                        state_next = IDLE;
                    else if (stack_pointer != 4'd0) begin
                        state_next         = POP;
                        stack_pointer_next = stack_pointer - 4'd1;
                    end else begin
                        // Send the last non-zero chord of a lead-in
                        if (role == KIND_LEAD_IN[1:0] && (lead_valid || nonzero))
                            request_valid_next = 1'b1;
                        state_next = IDLE;
                    end
                end

            // Read the words back to back, repeating a read that the RAM did not take, then count them in
            POP:
                if (!stack_ready)
                    stack_word_next = stack_word;
                else if (last_word)
                    state_next = POP_WAIT;
                else
                    stack_word_next = stack_word + 2'd1;

            POP_WAIT:
                if (!stack_valid)
                    stack_word_next = stack_word;
                else begin
                    if (stack_uncorrectable_word)
                        state_next = HALT;
                    else if (last_word)
                        state_next = EVAL1;
                    if (!last_word)
                        stack_word_next = stack_word + 2'd1;
                    if (stack_word == 2'd0)
                        depth_next = stack_read_data[51:48] + 4'd1;
                end

            CLOSE:
                if (close_go) begin
                    request_valid_next = 1'b1;
                    if (role == KIND_FIRST[1:0]) state_next = EVAL1;
                    else                         state_next = TAIL;
                end

            TAIL:
                if (tail_go) begin
                    out_valid_next = 1'b1;
                    state_next     = IDLE;
                end

            HALT: ;

            default:
                state_next = IDLE;
        endcase

        // Abandon the piece on a flush
        if (flush) begin
            state_next         = IDLE;
            stack_pointer_next = '0;
            lead_valid_next    = 1'b0;
            out_valid_next     = 1'b0;
            request_valid_next = 1'b0;
        end
    end

    assign out_valid = out_valid_q && !flush;

    // Load node points
    always_comb begin
        for (int k = 0; k < 4; k++) node_next[k] = node[k];
        case (state)
            IDLE: begin
                node_next[0] = widen(in_rec[31:0]);
                node_next[1] = widen(in_rec[63:32]);
                node_next[2] = widen(in_shape == 2'd2 || in_shape == 2'd3 ? in_rec[95:64] : in_rec[63:32]);
                node_next[3] = widen(in_rec[127:96]);
            end
            // Split in place, giving the left child after the third step
            EVAL1: begin
                node_next[1] = midpoint(node[0], node[1]);
                node_next[2] = midpoint(node[1], node[2]);
                node_next[3] = midpoint(node[2], node[3]);
            end
            EVAL2: begin
                node_next[2] = midpoint(node[1], node[2]);
                node_next[3] = midpoint(node[2], node[3]);
            end
            EVAL3:
                node_next[3] = midpoint(node[2], node[3]);
            POP_WAIT:
                if (stack_valid)
                    case (stack_word)
                        2'd0: begin
                            node_next[0] = leaf_last;
                            if (cubic) node_next[3] = stack_read_data[47:0];
                            else       node_next[2] = stack_read_data[47:0];
                        end
                        2'd1:
                            if (cubic) node_next[2] = stack_read_data[47:0];
                            else       node_next[1] = stack_read_data[47:0];
                        default: node_next[1] = stack_read_data[47:0];
                    endcase
            default: ;
        endcase
    end

    always_ff @(posedge clk)
        for (int k = 0; k < 4; k++) node[k] <= node_next[k];

    // Track chord ends. The closing chord ends at the subpath start. A segment's chords start at its own
    // P0, which the root node holds in its first EVAL1, after the closing chord has taken the previous end.
    logic [31:0] chord_end;

    assign chord_end = state == CLOSE ? start_point : end_point;

    always_ff @(posedge clk) begin
        if (state == EVAL1 && depth == 4'd0)
            prev_end <= truncate_point(node[0]);
        else if (state == LEAF && leaf_go && nonzero)
            prev_end <= end_point;

        if (accept && in_kind == KIND_HEAD)
            start_point <= in_rec[127:96];

        // Subtract the ends as the chord is queued, which keeps the subtraction out of chord_norm's first step
        if ((state == CLOSE && close_go) || (state == LEAF && leaf_go && nonzero)) begin
            request_kind  <= state == CLOSE ? KIND_CLOSING : {1'b0, role};
            request_start <= prev_end;
            request_end   <= chord_end;
            request_dx    <= {chord_end[31], chord_end[31:16]} - {prev_end[31], prev_end[31:16]};
            request_dy    <= {chord_end[15], chord_end[15:0]}  - {prev_end[15], prev_end[15:0]};
        end
    end

    // Build records in the output register. A chord's kind and ends are written when chord_norm
    // takes it, and its normal and length follow as chord_norm forms them.
    always_ff @(posedge clk) begin
        if (accept && in_kind == KIND_HEAD)
            out_rec[111:0] <= {KIND_HEAD, in_rec[136:134], in_rec[34], in_rec[21:16], in_rec[33:22],
                               in_rec[15:0], 7'd0, in_rec[135] ? in_rec[127:96] : 32'd0, 22'd0, in_rec[44:35]};
        else if (norm_take)
            out_rec[111:0] <= {request_kind, 45'd0, request_start, request_end};
        else if (state == TAIL && tail_go)
            out_rec[111:0] <= {KIND_TAIL, 77'd0, dashed && final_range ? length_sum : 32'd0};

        if ((accept && in_kind == KIND_HEAD) || (state == TAIL && tail_go))
            out_rec[164:112] <= '0;
        else begin
            if (len_valid) out_rec[164:148] <= norm_length;
            if (nx_valid)  out_rec[147:130] <= norm_value;
            if (ny_valid)  out_rec[129:112] <= norm_value;
        end
    end

    // Sum the lengths of the piece's chords
    always_ff @(posedge clk)
        if (accept && in_kind == KIND_HEAD)
            length_sum <= '0;
        else if (len_valid && (out_rec[111:109] == KIND_SEGMENT || out_rec[111:109] == KIND_CLOSING))
            length_sum <= length_sum + 32'(norm_length);

endmodule
