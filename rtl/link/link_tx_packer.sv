// Output link record packer

module link_tx_packer (
    input  logic        clk,
    input  logic        rst,

    input  logic        record_valid,
    output logic        record_ready,
    input  logic [1:0]  record_tag,
    input  logic [63:0] record_data0,
    input  logic [15:0] record_data1,
    input  logic        record_uncorrectable,

    output logic        ram_wr_en,
    output logic [7:0]  ram_wr_addr,
    output logic [63:0] ram_wr_data,

    output logic        packet_valid,
    input  logic        packet_ready,
    output logic [1:0]  packet_kind,
    output logic        packet_half,
    output logic [6:0]  packet_edges,
    output logic [6:0]  packet_words,
    output logic [63:0] packet_payload,

    input  logic        half_free,
    input  logic        half_free_which,

    output logic        valid_enable,
    output logic [15:0] last_frame
);

    localparam logic [1:0] EDGE        = 2'd0;
    localparam logic [1:0] FRAME_START = 2'd1;
    localparam logic [1:0] FRAME_END   = 2'd2;

    // Close an open packet after 64 columns without an edge
    localparam logic [7:0] IDLE_CYCLES = 8'd160;

    // Protected state; carried counts the 16-bit units of edge data waiting for their word
    logic       open, open_next, closing, closing_next, half, half_next;
    logic [6:0] edges, edges_next, words, words_next;
    logic [2:0] carried, carried_next;
    logic [7:0] idle_count, idle_next;
    logic [1:0] half_busy, half_busy_next;
    logic       synced, synced_next, valid_enable_next, corrupt, corrupt_next;
    logic [15:0] last_frame_next;

    tmr_reg #(.WIDTH(1 + 1 + 1 + 7 + 7 + 3 + 8 + 2)) packet_reg (
        .clk, .rst,
        .d({open_next, closing_next, half_next, edges_next, words_next, carried_next, idle_next, half_busy_next}),
        .q({open, closing, half, edges, words, carried, idle_count, half_busy})
    );

    // Keep the idle and edge count limits as flags stepped with their counts, to take the compares off the
    // record path
    logic idle_last, idle_last_next, edge_last, edge_last_next;

    tmr_reg #(.WIDTH(2)) limit_reg (
        .clk, .rst, .d({idle_last_next, edge_last_next}), .q({idle_last, edge_last})
    );

    tmr_reg #(.WIDTH(1 + 1 + 1 + 16)) frame_reg (
        .clk, .rst,
        .d({synced_next, valid_enable_next, corrupt_next, last_frame_next}),
        .q({synced, valid_enable, corrupt, last_frame})
    );

    // Register what the next cycle must do first, from the next state, to keep the compares of the carried
    // count out of the record path: write the carried units, or hand a closed packet on
    logic flush, flush_next, handing, handing_next;

    tmr_reg #(.WIDTH(2)) mode_reg (.clk, .rst, .d({flush_next, handing_next}), .q({flush, handing}));

    assign flush_next   = carried_next == 3'd4 || (closing_next && carried_next != 3'd0);
    assign handing_next = closing_next && carried_next == 3'd0;

    // Split an edge at the carried units: the first 4 - carried units complete the carried word, the rest are
    // carried on, datapath. Units beyond the carried ones stay zero, so the last word of a packet is padded.
    logic [79:0] edge_bits;
    logic [63:0] carry, carry_next, shifted;
    logic [3:0]  from_carry;

    assign edge_bits = {record_data0, record_data1};

    always_comb
        case (carried[1:0])
            2'd0: begin
                shifted    = edge_bits[63:0];
                carry_next = {48'd0, edge_bits[79:64]};
            end
            2'd1: begin
                shifted    = {edge_bits[47:0], 16'd0};
                carry_next = {32'd0, edge_bits[79:48]};
            end
            2'd2: begin
                shifted    = {edge_bits[31:0], 32'd0};
                carry_next = {16'd0, edge_bits[79:32]};
            end
            default: begin
                shifted    = {edge_bits[15:0], 48'd0};
                carry_next = edge_bits[79:16];
            end
        endcase

    logic load_carry, clear_carry;

    always_ff @(posedge clk)
        if (clear_carry)     carry <= '0;
        else if (load_carry) carry <= carry_next;

    // Queue finished packets for the sender
    logic        queue_valid, queue_ready;
    logic [1:0]  queue_kind;
    logic [63:0] queue_payload;

    fifo_sync #(.WIDTH(2 + 1 + 7 + 7 + 64), .DEPTH(4)) packets (
        .clk, .rst,
        .wr_valid(queue_valid), .wr_ready(queue_ready),
        .wr_data({queue_kind, half, edges, words, queue_payload}),
        .rd_valid(packet_valid), .rd_ready(packet_ready),
        .rd_data({packet_kind, packet_half, packet_edges, packet_words, packet_payload})
    );

    // Step the packer
    logic write, write_carry;

    always_comb begin
        open_next         = open;
        closing_next      = closing;
        half_next         = half;
        edges_next        = edges;
        words_next        = words;
        carried_next      = carried;
        idle_next         = idle_count;
        half_busy_next    = half_busy;
        synced_next       = synced;
        valid_enable_next = valid_enable;
        corrupt_next      = corrupt;
        last_frame_next   = last_frame;
        idle_last_next    = idle_last;
        edge_last_next    = edge_last;
        record_ready      = 1'b0;
        write             = 1'b0;
        write_carry       = 1'b0;
        load_carry        = 1'b0;
        clear_carry       = 1'b0;
        queue_valid       = 1'b0;
        queue_kind        = EDGE;
        queue_payload     = record_data0;

        if (half_free) half_busy_next[half_free_which] = 1'b0;

        if (open && !closing) begin
            idle_next      = idle_count + 8'd1;
            idle_last_next = idle_count == IDLE_CYCLES - 8'd2;
            if (idle_last) closing_next = 1'b1;
        end

        if (flush) begin
            // Write four carried units, or the padded last word of a closing packet
            write        = 1'b1;
            write_carry  = 1'b1;
            clear_carry  = 1'b1;
            carried_next = 3'd0;
            words_next   = words + 7'd1;
        end else if (handing) begin
            // Hand the packet to the sender and switch halves
            queue_valid = 1'b1;
            if (queue_ready) begin
                half_busy_next[half] = 1'b1;
                half_next            = !half;
                open_next            = 1'b0;
                closing_next         = 1'b0;
                edges_next           = 7'd0;
                edge_last_next       = 1'b0;
                words_next           = 7'd0;
            end
        end else if (record_valid) begin
            case (record_tag)
                EDGE:
                    if (!synced) begin
                        record_ready = 1'b1;
                    end else if (open || !half_busy[half]) begin
                        // Complete one word at once and carry the rest
                        record_ready   = 1'b1;
                        write          = 1'b1;
                        load_carry     = 1'b1;
                        open_next      = 1'b1;
                        idle_next      = 8'd0;
                        idle_last_next = 1'b0;
                        carried_next   = carried + 3'd1;
                        words_next     = words + 7'd1;
                        edges_next     = edges + 7'd1;
                        edge_last_next = edges == 7'd62;
                        if (edge_last) closing_next = 1'b1;
                    end
                default:
                    if (open) begin
                        closing_next = 1'b1;
                    end else if (record_tag == FRAME_START || (record_tag == FRAME_END && synced)) begin
                        queue_valid   = 1'b1;
                        queue_kind    = record_tag;
                        // A frame that lost an edge to an uncorrectable error is marked invalid at its end
                        if (record_tag == FRAME_END && (corrupt || record_uncorrectable)) queue_payload[16] = 1'b0;
                        if (queue_ready) begin
                            record_ready    = 1'b1;
                            last_frame_next = record_data0[15:0];
                            if (record_tag == FRAME_START) begin
                                synced_next       = 1'b1;
                                valid_enable_next = 1'b1;
                                corrupt_next      = record_uncorrectable;
                            end
                        end
                    end else begin
                        record_ready = 1'b1;
                    end
            endcase
        end

        // Remember an uncorrectable edge until the frame ends
        if (record_valid && record_ready && record_tag == EDGE && synced && record_uncorrectable)
            corrupt_next = 1'b1;
    end

    // Register the write towards the block RAM: the carried units and the shifted edge above them, or the
    // carried word alone
    always_comb
        for (int j = 0; j < 4; j++) from_carry[j] = write_carry || carried > 3'(j);

    always_ff @(posedge clk)
        for (int j = 0; j < 4; j++) ram_wr_data[16*j +: 16] <= from_carry[j] ? carry[16*j +: 16] : shifted[16*j +: 16];

    tmr_reg #(.WIDTH(1 + 8)) write_reg (.clk, .rst, .d({write, half, words}), .q({ram_wr_en, ram_wr_addr}));

endmodule
