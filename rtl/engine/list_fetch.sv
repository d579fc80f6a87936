// Display list fetch and command decode

module list_fetch (
    input  logic         clk,
    input  logic         rst,
    input  logic         flush,

    // Frame control
    input  logic         frame_start,
    input  logic [1:0]   frame_buffer,
    input  logic [15:0]  frame_number,
    input  logic         glyphs_valid,
    output logic         list_error,
    output logic         fetch_uncorrectable,
    output logic         fetch_corrected,

    // SRAM read port
    output logic         rd_req_valid,
    input  logic         rd_req_ready,
    output logic [19:0]  rd_req_addr,
    input  logic         rd_resp_valid,
    output logic         rd_resp_ready,
    input  logic [71:0]  rd_resp_code,
    input  logic         sram_rst_evt,

    // Path events to dispatch
    output logic         ev_valid,
    input  logic         ev_ready,
    output logic [2:0]   ev_kind,
    output logic [1:0]   ev_segment,
    output logic [127:0] ev_data
);

    import fetch_pkg::*;

    localparam int BUFFER_DEPTH = 16;

    localparam logic [3:0] S_IDLE      = 4'd0;
    localparam logic [3:0] S_HEADER    = 4'd1;
    localparam logic [3:0] S_LIST      = 4'd2;
    localparam logic [3:0] S_DIRECTORY = 4'd3;
    localparam logic [3:0] S_GLYPH_END = 4'd4;
    localparam logic [3:0] S_END       = 4'd5;
    localparam logic [3:0] S_DRAIN     = 4'd6;
    localparam logic [3:0] S_ERROR     = 4'd7;
    localparam logic [3:0] S_FLUSH     = 4'd8;
    localparam logic [3:0] S_REFUSE    = 4'd9;

    localparam logic [3:0] OP_NOP   = 4'h0;
    localparam logic [3:0] OP_PATH  = 4'h1;
    localparam logic [3:0] OP_MOVE  = 4'h2;
    localparam logic [3:0] OP_LINE  = 4'h3;
    localparam logic [3:0] OP_QUAD  = 4'h4;
    localparam logic [3:0] OP_CUBIC = 4'h5;
    localparam logic [3:0] OP_POINT = 4'h6;
    localparam logic [3:0] OP_CLOSE = 4'h7;
    localparam logic [3:0] OP_GLYPH = 4'h8;
    localparam logic [3:0] OP_END   = 4'hF;

    // Control state, all triplicated
    typedef struct packed {
        logic [3:0]  state;
        logic        start_pending;
        logic [19:0] req_addr;
        logic [18:0] req_left;
        logic [4:0]  pending;
        logic [4:0]  discard;
        logic [19:0] list_addr;
        logic [17:0] list_left;
        logic        in_glyph;
        logic [1:0]  need;
        logic [1:0]  curve;
        logic        path_open;
        logic        sub_open;
        logic        code_valid;
        logic        word_valid;
        logic        word_fresh;
        logic        ev_valid;
        logic [2:0]  ev_kind;
        logic        list_error;
        logic        uncorrectable;
        logic        corrected;
    } control_t;

    control_t c, n;

    tmr_reg #(.WIDTH($bits(control_t))) control_reg (.clk, .rst, .d(n), .q(c));

    // Response buffer, sized to the request credit
    logic        buffer_valid, buffer_pop;
    logic [71:0] buffer_code;
    logic [4:0]  buffer_count;

    dispatch_fifo #(.WIDTH(72), .DEPTH(BUFFER_DEPTH)) response_buffer (
        .clk, .rst, .flush(1'b0),
        .wr_valid(rd_resp_valid), .wr_ready(rd_resp_ready), .wr_data(rd_resp_code),
        .rd_valid(buffer_valid), .rd_ready(buffer_pop), .rd_data(buffer_code),
        .count(buffer_count)
    );

    // Register the buffer head, then decode it
    logic [71:0] code;
    logic        code_load;

    always_ff @(posedge clk)
        if (code_load) code <= buffer_code;

    logic [63:0] decoded;
    logic        decoded_corrected, decoded_uncorrectable;
    /* verilator lint_off UNUSEDSIGNAL */
    // The syndrome is not needed here
    logic [7:0]  syndrome_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    secded_dec decoder (
        .code(code), .data(decoded),
        .corrected(decoded_corrected), .uncorrectable(decoded_uncorrectable),
        .syndrome(syndrome_unused)
    );

    // Datapath registers
    logic [63:0] word;
    logic [3:0]  opcode;
    logic [31:0] point;
    logic [15:0] glyph_number;
    logic        glyph_overrun;
    logic        word_corrected, word_uncorrectable;
    logic [31:0] current, subpath_start, offset;
    logic [31:0] current_next, subpath_start_next, offset_next;
    logic [1:0]  ev_segment_next;
    logic        word_load;

    // Each point of an event goes into its own slot as its word arrives, so no slot needs a wide multiplexer
    logic        slot0_load, slot0_point, slot1_load, slot2_load, slot2_path, slot3_load, slots_clear;

    always_ff @(posedge clk) begin
        if (word_load) begin
            word               <= decoded;
            word_corrected     <= decoded_corrected;
            word_uncorrectable <= decoded_uncorrectable;
        end
        glyph_overrun <= 19'(word[17:0]) + {1'b0, word[35:18]} > 19'd262144;
        current       <= current_next;
        subpath_start <= subpath_start_next;
        offset        <= offset_next;
        ev_segment    <= ev_segment_next;
        if (slot0_load) ev_data[31:0]   <= slot0_point ? point : current;
        if (slot1_load) ev_data[63:32]  <= point;
        if (slot2_load) ev_data[95:64]  <= slots_clear ? '0 : point;
        if (slot2_path) ev_data[95:64]  <= {14'd0, word[53:48], word[43:32]};
        if (slot3_load) ev_data[127:96] <= slots_clear ? '0 : point;
    end

    // Word fields
    assign opcode       = word[63:60];
    assign glyph_number = word[47:32];
    // The offset is zero outside a glyph
    assign point = {word[31:16] + offset[31:16], word[15:0] + offset[15:0]};

    // Count words requested and not yet taken from the buffer, at most the buffer depth
    logic       issue;
    logic [4:0] pending_next;

    assign rd_req_valid = c.req_left != '0 && c.pending != 5'(BUFFER_DEPTH) && !sram_rst_evt && !flush;
    assign rd_req_addr  = c.req_addr;
    assign issue        = rd_req_valid && rd_req_ready;

    // Outputs
    assign ev_valid            = c.ev_valid;
    assign ev_kind             = c.ev_kind;
    assign list_error          = c.list_error;
    assign fetch_uncorrectable = c.uncorrectable;
    assign fetch_corrected     = c.corrected;

    // Drop responses that belong to an abandoned stream
    logic dropping, slot_free, consume, switching;

    assign dropping  = c.state == S_IDLE || c.state == S_DRAIN || c.state == S_ERROR ||
                       c.state == S_FLUSH || c.discard != '0;
    assign slot_free = !c.ev_valid || ev_ready;
    // A directory entry waits one cycle for its registered range check
    assign consume   = c.word_valid && slot_free &&
                       (c.state == S_HEADER || c.state == S_LIST || (c.state == S_DIRECTORY && !c.word_fresh));
    assign switching = consume && c.state == S_LIST && !c.in_glyph && c.need == '0 && opcode == OP_GLYPH;

    // Move words through the code and word registers, one per cycle
    logic word_space, code_space, halted;

    assign halted     = c.state == S_IDLE || c.state == S_DRAIN || c.state == S_ERROR || c.state == S_FLUSH;
    assign word_space = !c.word_valid || (consume && !switching);
    assign word_load  = c.code_valid && word_space && !halted;
    assign code_space = !c.code_valid || word_load;
    assign buffer_pop = buffer_valid && (dropping || (code_space && !switching));
    assign code_load  = buffer_pop && !dropping;

`ifndef SYNTHESIS
    // Report a frame number or buffer that changes before the header is checked, since the fetch keeps no copy
    logic [17:0] frame_held;
    logic        frame_used;

    assign frame_used = !rst && !frame_start && (c.start_pending || c.state == S_HEADER);

    always_ff @(posedge clk) begin
        if (frame_start) frame_held <= {frame_buffer, frame_number};
        if (frame_used && {frame_buffer, frame_number} != frame_held)
            $error("list_fetch: frame_buffer or frame_number changed before the header check");
    end
`endif

    // Command decode and sequencing
    logic [19:0] header_length;
    logic [17:0] glyph_first;
    logic [18:0] glyph_length;

    assign header_length = word[35:16];
    assign glyph_first   = word[17:0];
    assign glyph_length  = {1'b0, word[35:18]};

    always_comb begin
        logic error;
        logic last_word;
        logic emit;

        n = c;
        n.list_error    = 1'b0;
        n.uncorrectable = 1'b0;
        n.corrected     = 1'b0;
        error           = 1'b0;
        emit            = 1'b0;
        last_word       = 1'b0;

        current_next       = current;
        subpath_start_next = subpath_start;
        offset_next        = offset;
        ev_segment_next    = ev_segment;
        slot0_load         = 1'b0;
        slot0_point        = 1'b0;
        slot1_load         = 1'b0;
        slot2_load         = 1'b0;
        slot2_path         = 1'b0;
        slot3_load         = 1'b0;
        slots_clear        = 1'b0;

        // Track requests and the response credit
        if (issue) begin
            n.req_addr = c.req_addr + 1'b1;
            n.req_left = c.req_left - 1'b1;
        end
        // An sram reset drops the responses still in flight
        pending_next = c.pending + 5'(issue) - 5'(buffer_pop);
        if (sram_rst_evt) pending_next = buffer_count;
        n.pending = pending_next;
        if (buffer_pop && c.discard != '0) n.discard = c.discard - 1'b1;

        // Hand the word register on
        if (ev_ready) n.ev_valid = 1'b0;
        if (consume) n.word_valid = 1'b0;
        if (word_load) n.word_valid = 1'b1;
        n.word_fresh = word_load;
        if (word_load) n.code_valid = 1'b0;
        if (code_load) n.code_valid = 1'b1;

        if (frame_start) n.start_pending = 1'b1;

        case (c.state)
            S_IDLE:
                if (c.start_pending && c.pending == '0) begin
                    n.start_pending = 1'b0;
                    n.req_addr      = {frame_buffer, 18'd0};
                    n.req_left      = 19'd1;
                    n.state         = S_HEADER;
                end

            // Check the list header
            S_HEADER:
                if (consume) begin
                    if (word[63:56] != 8'h4C || word[55:36] != '0 || word[15:0] != frame_number ||
                        header_length == '0 || header_length > 20'd262143) begin
                        error = 1'b1;
                    end else begin
                        n.req_addr   = {frame_buffer, 18'd1};
                        n.req_left   = 19'(header_length);
                        n.list_addr  = {frame_buffer, 18'd1};
                        n.list_left  = 18'(header_length);
                        n.in_glyph   = 1'b0;
                        n.need       = '0;
                        n.path_open  = 1'b0;
                        n.sub_open   = 1'b0;
                        n.state      = S_LIST;
                        current_next = '0;
                        offset_next  = '0;
                    end
                end

            // Decode one command word
            S_LIST:
                if (consume) begin
                    // A glyph word is the last one when no other is requested, in the buffer or in the code register
                    if (c.in_glyph) begin
                        last_word = c.req_left == '0 && c.pending == '0 && !c.code_valid;
                    end else begin
                        n.list_addr = c.list_addr + 1'b1;
                        n.list_left = c.list_left - 1'b1;
                        last_word   = c.list_left == 18'd1;
                    end

                    if (c.need != '0) begin
                        if (opcode != OP_POINT) begin
                            error = 1'b1;
                        end else if (c.need == 2'd2) begin
                            slot2_load = 1'b1;
                            n.need     = 2'd1;
                        end else begin
                            emit            = 1'b1;
                            n.ev_kind       = EV_SEGMENT;
                            n.need          = '0;
                            ev_segment_next = c.curve;
                            slot2_load      = c.curve == 2'd2;
                            slot3_load      = c.curve != 2'd2;
                            current_next    = point;
                        end
                    end else begin
                        case (opcode)
                            OP_NOP: ;
                            OP_PATH:
                                if (c.in_glyph) begin
                                    error = 1'b1;
                                end else begin
                                    emit         = 1'b1;
                                    n.ev_kind    = EV_PATH;
                                    slot2_path   = 1'b1;
                                    n.path_open  = 1'b1;
                                    n.sub_open   = 1'b0;
                                    current_next = '0;
                                end
                            // Before the first path a move only sets the current point
                            OP_MOVE: begin
                                emit               = c.path_open;
                                n.ev_kind          = EV_MOVE;
                                slot0_load         = 1'b1;
                                slot0_point        = 1'b1;
                                n.sub_open         = c.path_open;
                                current_next       = point;
                                subpath_start_next = point;
                            end
                            OP_LINE, OP_QUAD, OP_CUBIC:
                                if (!c.path_open) begin
                                    error = 1'b1;
                                end else begin
                                    if (!c.sub_open) begin
                                        n.sub_open         = 1'b1;
                                        subpath_start_next = current;
                                    end
                                    slot0_load  = 1'b1;
                                    slot1_load  = 1'b1;
                                    slot2_load  = 1'b1;
                                    slot3_load  = 1'b1;
                                    slots_clear = 1'b1;
                                    if (opcode == OP_LINE) begin
                                        emit            = 1'b1;
                                        n.ev_kind       = EV_SEGMENT;
                                        ev_segment_next = 2'd1;
                                        current_next    = point;
                                    end else begin
                                        n.curve       = (opcode == OP_QUAD) ? 2'd2 : 2'd3;
                                        n.need        = (opcode == OP_QUAD) ? 2'd1 : 2'd2;
                                    end
                                end
                            // Without an open subpath a close does nothing
                            OP_CLOSE:
                                if (c.sub_open) begin
                                    emit         = 1'b1;
                                    n.ev_kind    = EV_CLOSE;
                                    n.sub_open   = 1'b0;
                                    current_next = subpath_start;
                                end
                            // End the subpath before checking the call, as the model does
                            OP_GLYPH:
                                if (c.in_glyph || !c.path_open) begin
                                    error = 1'b1;
                                end else begin
                                    emit        = 1'b1;
                                    n.ev_kind   = EV_BREAK;
                                    n.sub_open  = 1'b0;
                                    offset_next = word[31:0];
                                    // Abandon the list words already requested and read the directory entry
                                    n.discard    = pending_next;
                                    n.code_valid = 1'b0;
                                    n.req_addr  = {8'hC0, glyph_number[11:0]};
                                    n.req_left  = 19'd1;
                                    n.state     = S_DIRECTORY;
                                    if (!glyphs_valid || glyph_number >= 16'd4096) begin
                                        n.req_left = '0;
                                        n.state    = S_REFUSE;
                                    end
                                end
                            OP_END:
                                if (c.in_glyph) error = 1'b1;
                                else            n.state = S_END;
                            default:
                                error = 1'b1;
                        endcase
                    end

                    // Close the list or glyph after its last word
                    if (!error && last_word && n.state == S_LIST) begin
                        if (n.need != '0)       error = 1'b1;
                        else if (c.in_glyph)    n.state = S_GLYPH_END;
                        else                    n.state = S_END;
                    end
                end

            // Check the directory entry and start the glyph
            S_DIRECTORY:
                if (consume) begin
                    if (word[63:60] != 4'h5 || glyph_overrun) begin
                        error = 1'b1;
                    end else if (glyph_length == '0) begin
                        n.state = S_GLYPH_END;
                    end else begin
                        n.req_addr   = {2'b11, glyph_first};
                        n.req_left   = glyph_length;
                        n.in_glyph   = 1'b1;
                        n.state      = S_LIST;
                    end
                end

            // End the glyph's subpath and resume the list
            S_GLYPH_END:
                if (slot_free) begin
                    emit        = 1'b1;
                    n.ev_kind   = EV_BREAK;
                    n.sub_open  = 1'b0;
                    n.in_glyph  = 1'b0;
                    offset_next = '0;
                    if (c.list_left == '0) begin
                        n.state = S_END;
                    end else begin
                        n.req_addr = c.list_addr;
                        n.req_left = 19'(c.list_left);
                        n.state    = S_LIST;
                    end
                end

            S_END:
                if (slot_free) begin
                    emit       = 1'b1;
                    n.ev_kind  = EV_END;
                    n.req_left = '0;
                    n.state    = S_DRAIN;
                end

            S_DRAIN:
                if (c.pending == '0 && !c.word_valid && !c.code_valid) n.state = S_IDLE;

            S_REFUSE:
                error = 1'b1;

            S_ERROR: ;

            default:
                if (!flush && c.pending == '0) n.state = S_IDLE;
        endcase

        // Stop on a bad word or a list error
        if (consume && word_uncorrectable) begin
            n.uncorrectable = 1'b1;
            error           = 1'b1;
        end else if (consume && word_corrected) begin
            n.corrected = 1'b1;
        end

        if (error) begin
            emit         = 1'b0;
            n.list_error = !n.uncorrectable;
            n.req_left   = '0;
            n.state      = S_ERROR;
        end

        if (emit) n.ev_valid = 1'b1;

        if (n.state == S_DRAIN || n.state == S_ERROR || n.state == S_FLUSH) begin
            n.code_valid = 1'b0;
            n.word_valid = 1'b0;
            n.discard    = '0;
        end

        // Abort
        if (flush) begin
            n.state         = S_FLUSH;
            n.start_pending = 1'b0;
            n.req_left      = '0;
            n.discard       = '0;
            n.code_valid    = 1'b0;
            n.word_valid    = 1'b0;
            n.ev_valid      = 1'b0;
            n.need          = '0;
            n.in_glyph      = 1'b0;
            n.list_error    = 1'b0;
            n.uncorrectable = 1'b0;
            n.corrected     = 1'b0;
        end
    end

endmodule
