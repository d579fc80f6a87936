// Output link column scheduler

module link_tx_sender (
    input  logic        clk,
    input  logic        rst,

    input  logic        packet_valid,
    output logic        packet_ready,
    input  logic [1:0]  packet_kind,
    input  logic        packet_half,
    input  logic [6:0]  packet_edges,
    input  logic [6:0]  packet_words,
    input  logic [63:0] packet_payload,

    output logic        half_free,
    output logic        half_free_which,

    output logic        ram_rd_en,
    output logic [7:0]  ram_rd_addr,
    input  logic        ram_rd_ready,
    input  logic        ram_rd_valid,
    input  logic [63:0] ram_rd_data,
    input  logic        ram_rd_uncorrectable,

    input  logic        status_valid,
    input  logic        status_frame_active,
    input  logic        status_input_up,
    input  logic [15:0] status_frame,

    input  logic        column_taken,
    output logic [63:0] column_data,
    output logic [7:0]  column_k
);

    localparam logic [1:0] EDGE      = 2'd0;
    localparam logic [1:0] FRAME_END = 2'd2;

    localparam logic [2:0] IDLE    = 3'd0;
    localparam logic [2:0] ALIGN   = 3'd1;
    localparam logic [2:0] HEADER  = 3'd2;
    localparam logic [2:0] PAYLOAD = 3'd3;
    localparam logic [2:0] CHECK   = 3'd4;
    localparam logic [2:0] FINISH  = 3'd5;

    // Send status once this many columns have passed, so the longest packet still ends before 256
    localparam logic [7:0] STATUS_DUE = 8'd160;

    // Hold the head packet's control fields in voted registers, since they drive the block RAM reads. The
    // packet stays at the head of the queue until it has been sent.
    logic       current, current_next;
    logic [1:0] kind;
    logic       half;
    logic [6:0] edges, words;

    tmr_reg #(.WIDTH(1 + 2 + 1 + 7 + 7)) current_reg (
        .clk, .rst,
        .d(current ? {current_next, kind, half, edges, words}
                   : {packet_valid, packet_kind, packet_half, packet_edges, packet_words}),
        .q({current, kind, half, edges, words})
    );

    // Fetch the payload of the head packet ahead of need. Each read is issued from voted registers and stays
    // until the block RAM takes it; its credit is reserved when it is issued.
    logic [6:0]  fetch_index, fetch_next;
    logic [3:0]  credit, credit_next;
    logic        request, request_next, issue, prefetch_valid, prefetch_pop;
    logic [7:0]  request_addr;
    logic [63:0] prefetch_data;

    tmr_reg #(.WIDTH(7 + 4 + 1 + 8), .RESET({7'd0, 4'd8, 1'b0, 8'd0})) fetch_reg (
        .clk, .rst,
        .d({fetch_next, credit_next, request_next, issue ? {half, fetch_index} : request_addr}),
        .q({fetch_index, credit, request, request_addr})
    );

    assign issue        = (!request || ram_rd_ready) && current && kind == EDGE && fetch_index != words &&
                          credit != 4'd0;
    assign request_next = issue || (request && !ram_rd_ready);
    assign ram_rd_en    = request;
    assign ram_rd_addr  = request_addr;

    // Every read has a slot reserved by the credit, so the queue never refuses one
    /* verilator lint_off PINCONNECTEMPTY */
    fifo_sync #(.WIDTH(64), .DEPTH(8)) prefetch (
        .clk, .rst,
        .wr_valid(ram_rd_valid), .wr_ready(), .wr_data(ram_rd_data),
        .rd_valid(prefetch_valid), .rd_ready(prefetch_pop), .rd_data(prefetch_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Protected state; a payload word that the block RAM could not correct spoils the frame, whose end
    // packet then goes out marked invalid. A reset leaves status due, so that the lanes, which keep sending
    // through it, carry /Q/ and /A/ first.
    logic [2:0]  state, state_next;
    logic [6:0]  words_left, words_left_next;
    logic [15:0] sequence_number, sequence_next;
    logic [7:0]  since_status, since_status_next;
    logic        spoiled, spoiled_next;

    tmr_reg #(.WIDTH(3 + 7 + 16 + 8 + 1), .RESET({3'd0, 7'd0, 16'd0, STATUS_DUE, 1'b0})) state_reg (
        .clk, .rst,
        .d({state_next, words_left_next, sequence_next, since_status_next, spoiled_next}),
        .q({state, words_left, sequence_number, since_status, spoiled})
    );

    // Decide a cycle ahead whether the head packet can start: it must be held and, for edges, have its first
    // payload word fetched. The packet leaves only through this scheduler, so the flag never goes stale.
    logic startable;

    tmr_reg #(.WIDTH(1)) startable_reg (
        .clk, .rst,
        .d(current && current_next && (kind != EDGE || prefetch_valid)),
        .q(startable)
    );

    // Choose the next column when the current one is taken
    logic [63:0] header, next_data, payload;
    logic [7:0]  packet_type, next_k;
    logic        crc_column;

    always_comb
        case (kind)
            EDGE:    packet_type = 8'h11;
            2'd1:    packet_type = 8'h10;
            default: packet_type = 8'h12;
        endcase

    assign header = {24'd0, (kind == EDGE) ? {1'b0, edges} : 8'd0, sequence_number,
                     (kind == EDGE) ? 8'(words - 7'd1) : 8'd0, packet_type};

    always_comb begin
        payload = packet_payload;
        if (kind == FRAME_END && spoiled) payload[16] = 1'b0;
    end

    always_comb begin
        state_next        = state;
        words_left_next   = words_left;
        sequence_next     = sequence_number;
        since_status_next = since_status;
        spoiled_next      = spoiled || (ram_rd_valid && ram_rd_uncorrectable);
        current_next      = current;
        next_data         = {8{8'hBC}};
        next_k            = 8'hFF;
        crc_column        = 1'b0;
        prefetch_pop      = 1'b0;
        half_free         = 1'b0;
        half_free_which   = half;

        if (column_taken) begin
            since_status_next = (since_status == 8'hFF) ? since_status : since_status + 8'd1;
            case (state)
                IDLE:
                    if (since_status >= STATUS_DUE) begin
                        next_data         = {32'd0, status_frame, 5'd0, status_input_up, status_frame_active,
                                             status_valid, 8'h3C};
                        next_k            = 8'h01;
                        since_status_next = 8'd0;
                        state_next        = ALIGN;
                    end else if (startable) begin
                        next_data  = {8{8'hFB}};
                        state_next = HEADER;
                    end
                ALIGN: begin
                    next_data  = {8{8'h7C}};
                    state_next = IDLE;
                end
                HEADER: begin
                    next_data       = header;
                    next_k          = 8'h00;
                    sequence_next   = sequence_number + 16'd1;
                    words_left_next = (kind == EDGE) ? words - 7'd1 : 7'd0;
                    state_next      = PAYLOAD;
                end
                PAYLOAD: begin
                    next_data       = (kind == EDGE) ? prefetch_data : payload;
                    next_k          = 8'h00;
                    prefetch_pop    = kind == EDGE;
                    words_left_next = words_left - 7'd1;
                    if (words_left == 7'd0) state_next = CHECK;
                    if (kind == FRAME_END) spoiled_next = 1'b0;
                end
                CHECK: begin
                    next_data  = 64'd0;
                    next_k     = 8'h00;
                    crc_column = 1'b1;
                    state_next = FINISH;
                end
                default: begin
                    next_data    = {8{8'hFD}};
                    current_next = 1'b0;
                    half_free    = kind == EDGE;
                    state_next   = IDLE;
                end
            endcase
        end
    end

    // Select the incremented index rather than add the late issue bit, which would ripple through the carry
    // chain
    assign packet_ready = current && !current_next;
    assign fetch_next   = packet_ready ? 7'd0 : issue ? fetch_index + 7'd1 : fetch_index;
    assign credit_next  = credit - 4'(issue) + 4'(prefetch_pop);

    // Running CRC, datapath. It takes the low half of each header and payload column in the cycle after the
    // column is loaded and the high half in the next; columns are loaded at least two cycles apart.
    logic [31:0] crc, crc_updated;
    logic        crc_low, crc_high, crc_first, crc_patch;

    // Feed the XOR of the CRC and the data word in as data, with a zero CRC; each CRC bit feeds exactly the
    // outputs of its data bit, so the result is the same from half the XOR inputs
    logic [31:0] crc_data;

    assign crc_data = (crc_first ? 32'hFFFFFFFF : crc) ^ (crc_high ? column_data[63:32] : column_data[31:0]);

    crc32_d32 packet_crc (.crc_in(32'd0), .data(crc_data), .crc_out(crc_updated));

    always_ff @(posedge clk) begin
        crc_first <= column_taken && state == HEADER;
        crc_low   <= column_taken && (state == HEADER || state == PAYLOAD);
        crc_high  <= crc_low;
        crc_patch <= crc_column;
        if (crc_low || crc_high) crc <= crc_updated;
    end

    // Send idle columns while in reset. The CRC column is loaded empty and its CRC written a cycle later, when
    // the high half of the last payload column is in; the lanes encode a column only at the next take.
    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            column_data <= {8{8'hBC}};
            column_k    <= 8'hFF;
        end else if (column_taken) begin
            column_data <= next_data;
            column_k    <= next_k;
        end else if (crc_patch) begin
            column_data[31:0] <= ~crc;
        end

endmodule
