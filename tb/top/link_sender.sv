// Input link transmitter of the display computer

module link_sender (
    output logic       rx_clk,
    output logic [7:0] rx_data
);
    import link_code::*;

    // Oscillator and lanes
    real base_ppm         = 0.0;
    real wander_ppm       = 0.0;
    real wander_period_ns = 1.0e6;
    int  skew[8]          = '{0, 2, 5, 1, 7, 3, 9, 4};
    int  align_limit      = 340;
    bit  paused           = 1'b0;

    // Stream shaping
    int min_payload    = 1;
    int max_payload    = 256;
    int pace_columns   = 3;
    int stall_max      = 0;
    int corrupt_packet = -1;
    int gap_packet     = -1;

    // State and statistics
    column_t     columns[$];
    logic [15:0] next_sequence;
    int          since_align = 0;
    bit          in_packet = 1'b0;
    longint      columns_sent = 0, aligns_sent = 0, packets_started = 0, packets_queued = 0;
    logic        disparity[8];
    logic [15:0] history[8];
    event        column_sent, resumed;

    initial begin
        rx_clk        = 1'b0;
        rx_data       = 8'h00;
        next_sequence = 16'($urandom);
        for (int lane = 0; lane < 8; lane++) begin
            disparity[lane] = 1'b0;
            history[lane]   = 16'h0000;
        end
    end

    function automatic real unit_interval();
        real ppm;
        ppm = base_ppm;
        if (wander_ppm != 0.0) ppm += wander_ppm * $sin(6.283185307179586 * $realtime / wander_period_ns);
        return 2.5 / (1.0 + ppm * 1.0e-6);
    endfunction

    function automatic column_t ordered_set(input logic [7:0] symbol);
        return make_column(COLUMN_PACKET, 10'd0, 8'hFF, {8{symbol}});
    endfunction

    function automatic bit is_terminate(input column_t column);
        return column[71:64] == 8'hFF && column[7:0] == K29_7;
    endfunction

    // Choose the next column; an /A/ goes only between packets and at most align_limit columns apart
    task automatic next_column(output column_t column);
        column_t    head;
        logic [1:0] head_kind;
        int         head_length;
        head        = columns.size() > 0 ? columns[0] : make_column(COLUMN_FILL, 10'd0, 8'hFF, {8{K28_5}});
        head_kind   = head[83:82];
        head_length = int'(head[81:72]);
        if (in_packet) begin
            column = columns.pop_front();
            if (is_terminate(column)) in_packet = 1'b0;
            since_align++;
        end else if (since_align + 1 >= align_limit || (columns.size() > 0 && head_kind == COLUMN_ALIGN) ||
                     (columns.size() > 0 && head_kind == COLUMN_PACKET && since_align + head_length >= align_limit)) begin
            if (columns.size() > 0 && head_kind == COLUMN_ALIGN) column = columns.pop_front();
            column      = ordered_set(K28_3);
            since_align = 0;
            aligns_sent++;
        end else if (columns.size() > 0 && head_kind == COLUMN_STATUS) begin
            column = columns.pop_front();
            since_align++;
        end else if (columns.size() > 0 && head_kind == COLUMN_FILL) begin
            column = columns.pop_front();
            column = ordered_set(K28_5);
            since_align++;
        end else if (columns.size() > 0) begin
            column    = columns.pop_front();
            in_packet = 1'b1;
            since_align++;
            packets_started++;
        end else begin
            column = ordered_set(K28_5);
            since_align++;
        end
    endtask

    // Serialize columns, bit a first, with the clock edge in the middle of each bit
    initial begin : serializer
        realtime     edge_time;
        column_t     column;
        logic [9:0]  symbols[8];
        logic [10:0] coded;
        real         half;
        #0.5;
        edge_time = $realtime;
        forever begin
            next_column(column);
            for (int lane = 0; lane < 8; lane++) begin
                coded           = encode(column[8 * lane +: 8], column[64 + lane], disparity[lane]);
                symbols[lane]   = coded[9:0];
                disparity[lane] = coded[10];
            end
            for (int position = 0; position < 10; position++) begin
                if (paused) begin
                    @(resumed);
                    edge_time = $realtime;
                end
                half = unit_interval() / 2.0;
                for (int lane = 0; lane < 8; lane++) begin
                    history[lane] = {history[lane][14:0], symbols[lane][position]};
                    rx_data[lane] = history[lane][skew[lane]];
                end
                edge_time += half;
                #(edge_time - $realtime);
                rx_clk = !rx_clk;
                edge_time += half;
                #(edge_time - $realtime);
            end
            columns_sent++;
            -> column_sent;
        end
    end

    // Queue one packet whole, so the serializer sees its length; the payload is words[first +: count]
    logic [63:0] words[$];

    task automatic send_packet(input logic [7:0] kind, input int first, input int count, input logic [31:0] specific,
                               input bit bad_crc);
        logic [63:0] header;
        logic [31:0] crc;
        header = header_word(kind, count, next_sequence, specific);
        next_sequence++;

        // Compute the CRC over the header and payload bytes
        crc = crc_word(32'hFFFFFFFF, header);
        for (int i = 0; i < count; i++) crc = crc_word(crc, words[first + i]);
        crc ^= 32'hFFFFFFFF;
        if (bad_crc) crc ^= 32'h0001_0000;

        // Push start, header, payload, CRC and terminate
        columns.push_back(make_column(COLUMN_PACKET, 10'(count + 4), 8'hFF, {8{K27_7}}));
        columns.push_back(make_column(COLUMN_PACKET, 10'd0, 8'h00, header));
        for (int i = 0; i < count; i++) columns.push_back(make_column(COLUMN_PACKET, 10'd0, 8'h00, words[first + i]));
        columns.push_back(make_column(COLUMN_PACKET, 10'd0, 8'h00, {32'h0, crc}));
        columns.push_back(ordered_set(K29_7));
        packets_queued++;
    endtask

    task automatic push_fill(input int count);
        repeat (count) columns.push_back(make_column(COLUMN_FILL, 10'd0, 8'hFF, {8{K28_5}}));
    endtask

    task automatic push_align();
        columns.push_back(make_column(COLUMN_ALIGN, 10'd0, 8'hFF, {8{K28_3}}));
    endtask

    // A status column as the output link sends it, followed by its /A/
    task automatic push_status(input bit valid, input logic [15:0] frame);
        columns.push_back(make_column(COLUMN_STATUS, 10'd0, 8'h01, {32'h0, frame, 7'h0, valid, K28_1}));
        push_align();
    endtask

    // Cut the words into packets of random size, paced and with random stalls between them
    task automatic send_stream(input logic [7:0] first_kind, input logic [7:0] data_kind);
        int offset, index, count, fill;
        offset = 0;
        index  = 0;
        while (offset < words.size()) begin
            count = min_payload + int'($urandom_range(max_payload - min_payload));
            if (count > words.size() - offset) count = words.size() - offset;
            if (index == gap_packet) next_sequence++;
            send_packet(index == 0 ? first_kind : data_kind, offset, count, 32'h0, index == corrupt_packet);
            fill = pace_columns * count - (count + 4);
            if (fill < 0) fill = 0;
            if (stall_max > 0) fill += int'($urandom_range(stall_max));
            push_fill(fill);
            offset += count;
            index++;
        end
        corrupt_packet = -1;
        gap_packet     = -1;
    endtask

    // A list or glyph load of the words in body
    logic [63:0] body[$];

    task automatic send_list(input logic [15:0] frame);
        words.delete();
        words.push_back({8'h4C, 20'h0, 20'(body.size()), frame});
        foreach (body[i]) words.push_back(body[i]);
        send_stream(PACKET_LIST_START, PACKET_LIST_DATA);
    endtask

    task automatic send_glyphs(input int first);
        words.delete();
        words.push_back({8'h47, 19'h0, 19'(body.size()), 18'(first)});
        foreach (body[i]) words.push_back(body[i]);
        send_stream(PACKET_GLYPH_START, PACKET_GLYPH_DATA);
    endtask

    // Drop what is queued after the packet on the wire
    task automatic flush();
        column_t kept[$];
        column_t column;
        if (in_packet)
            while (columns.size() > 0) begin
                column = columns.pop_front();
                kept.push_back(column);
                if (is_terminate(column)) break;
            end
        columns = kept;
    endtask

    task automatic wait_sent();
        while (columns.size() > 0 || in_packet) @(column_sent);
    endtask

    task automatic wait_columns(input int count);
        repeat (count) @(column_sent);
    endtask

    // Stop the forwarded clock and the data for a while
    task automatic stop_clock(input realtime duration);
        paused = 1'b1;
        #(duration);
        paused = 1'b0;
        -> resumed;
    endtask

endmodule
