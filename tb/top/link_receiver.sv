// Output link receiver of the rasterizer

module link_receiver (
    input logic       tx_clk,
    input logic [7:0] tx_data
);
    import link_code::*;

    // Items handed to the checker
    item_t items[$];

    // Limits: data stable this long on each side of a clock edge (half the 1.4 ns of the LVDS budget),
    // an /A/ every 340 columns and a /Q/ every 8.5 us of the nominal clock
    real setup_hold     = 0.7;
    int  align_limit    = 340;
    real status_limit   = 8500.0;
    real status_scale   = 1.0;
    real symbol_time    = 25.0;

    // Errors; while tolerate is set they are counted apart
    longint errors = 0, tolerated = 0;
    bit     tolerate = 1'b0;
    string  last_error = "";

    task automatic error(input string what);
        if (tolerate) begin
            tolerated++;
            return;
        end
        errors++;
        last_error = what;
        if (errors <= 20) $display("%t receiver: %s", $realtime, what);
    endtask

    // Eye check on every lane, tolerated like the errors
    realtime last_clock_edge = -100.0, last_data_change[8];
    longint  eye_violations = 0;

    function automatic void eye_violation(input int lane, input string where, input real distance);
        if (tolerate) begin
            tolerated++;
            return;
        end
        eye_violations++;
        if (eye_violations <= 10)
            $display("%t receiver: lane %0d changed %.3f ns %s a clock edge", $realtime, lane, distance, where);
    endfunction

    initial foreach (last_data_change[lane]) last_data_change[lane] = -100.0;

    // Sleep through long idle stretches, which saves simulation time; waking starts a new alignment
    bit asleep = 1'b0;

    for (genvar lane = 0; lane < 8; lane++) begin : eye
        always @(tx_data[lane])
            if (!asleep) begin
                if ($realtime > 0.0 && $realtime - last_clock_edge < setup_hold)
                    eye_violation(lane, "after", $realtime - last_clock_edge);
                last_data_change[lane] = $realtime;
            end
    end

    // Link state
    bit      link_up = 1'b0;
    longint  columns = 0, since_align = 0;
    realtime last_status = 0.0;
    bit      expect_align = 1'b0;

    // Status column content
    bit          status_valid = 1'b0, status_frame_active = 1'b0, status_input_up = 1'b0;
    logic [15:0] status_frame = 16'h0;
    longint      status_columns = 0;
    realtime     status_time = 0.0;
    event        status_seen;

    // Spacing of /Q/ and /A/ in received columns and packets cut short, kept while errors are tolerated
    longint status_column = -1, align_column = -1;
    longint widest_status_gap = 0, widest_align_gap = 0;
    longint packets_cut = 0, cut_after_status = -1, packet_column = -1;

    function automatic void restart_spacing();
        widest_status_gap = 0;
        widest_align_gap  = 0;
    endfunction

    // Packet being received
    bit          in_packet = 1'b0;
    logic [63:0] words[$];
    bit          sequence_known = 1'b0;
    logic [15:0] expected_sequence;
    longint      packets = 0, edges = 0, frame_starts = 0, frame_ends = 0;
    realtime     last_frame_start = 0.0, last_frame_end = 0.0;

    // Column of the /T/ that ends the packet being received, once its header is in
    function automatic longint packet_end_column();
        if (!in_packet || words.size() == 0) return -1;
        return packet_column + longint'(words[0][15:8]) + 4;
    endfunction

    // Symbol alignment and decoding per lane
    logic [9:0]  shift[8];
    int          bit_count[8];
    bit          locked[8];
    logic        disparity[8];
    int          bad_symbols[8];
    longint      clock_edges = 0;

    // Decoded symbols of each lane, {control, value}, in a ring that drops its oldest entry when full
    localparam int RING = 64;

    logic [8:0] ring_symbol[8][RING];
    realtime    ring_time[8][RING];
    int         ring_head[8], ring_count[8];

    function automatic void ring_push(input int lane, input logic [8:0] symbol);
        if (ring_count[lane] == RING) ring_pop(lane);
        ring_symbol[lane][(ring_head[lane] + ring_count[lane]) % RING] = symbol;
        ring_time[lane][(ring_head[lane] + ring_count[lane]) % RING]   = $realtime;
        ring_count[lane]++;
    endfunction

    function automatic void ring_pop(input int lane);
        ring_head[lane] = (ring_head[lane] + 1) % RING;
        ring_count[lane]--;
    endfunction

    initial
        for (int lane = 0; lane < 8; lane++) begin
            shift[lane]       = 10'h0;
            bit_count[lane]   = 0;
            locked[lane]      = 1'b0;
            disparity[lane]   = 1'b0;
            bad_symbols[lane] = 0;
            ring_head[lane]   = 0;
            ring_count[lane]  = 0;
        end

    always @(tx_clk) if (!asleep) begin
        clock_edges++;
        for (int lane = 0; lane < 8; lane++) begin
            if ($realtime > 0.0 && $realtime - last_data_change[lane] < setup_hold)
                eye_violation(lane, "before", $realtime - last_data_change[lane]);
            shift[lane] = {tx_data[lane], shift[lane][9:1]};
            if (!locked[lane]) begin
                if (is_comma(shift[lane])) begin
                    locked[lane]      = 1'b1;
                    bit_count[lane]   = 0;
                    bad_symbols[lane] = 0;
                    disparity[lane]   = shift[lane] == 10'b1010000011;
                    push_symbol(lane);
                end
            end else begin
                bit_count[lane]++;
                if (bit_count[lane] == 10) begin
                    bit_count[lane] = 0;
                    push_symbol(lane);
                end
            end
        end
        last_clock_edge = $realtime;
        process_columns();
    end

    function automatic void wake();
        asleep = 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
            locked[lane]     = 1'b0;
            ring_count[lane] = 0;
        end
        link_up        = 1'b0;
        in_packet      = 1'b0;
        sequence_known = 1'b0;
        expect_align   = 1'b0;
        last_status    = $realtime;
        $display("%t receiver: awake", $realtime);
    endfunction

    // Decode a symbol; four bad symbols in a row drop the lane's alignment
    task automatic push_symbol(input int lane);
        logic [10:0] decoded;
        bit          good;
        decoded         = decode(shift[lane], disparity[lane]);
        good            = decoded[10];
        disparity[lane] = decoded[9];
        if (!good) begin
            bad_symbols[lane]++;
            if (link_up) error($sformatf("lane %0d: symbol %03h is not a valid code", lane, shift[lane]));
            if (bad_symbols[lane] >= 4) begin
                locked[lane]     = 1'b0;
                ring_count[lane] = 0;
                link_down($sformatf("lane %0d lost its symbol alignment", lane));
                return;
            end
        end else begin
            bad_symbols[lane] = 0;
        end
        ring_push(lane, good ? decoded[8:0] : 9'h1FF);
    endtask

    function automatic void emit(input logic [2:0] kind, input logic [79:0] value);
        longint stamp;
        stamp = $realtime * 1000.0;
        items.push_back({kind, value, stamp});
    endfunction

    // The rasterizer judges each frame by the first status column after its FRAME_END; a loss of the link
    // before that column counts as a column without the valid flag
    int       ends_waiting[$];
    bit [1:0] end_status[int];

    function automatic void judge_ends(input bit [1:0] outcome);
        foreach (ends_waiting[i]) end_status[ends_waiting[i]] = outcome;
        ends_waiting.delete();
    endfunction

    function automatic void link_down(input string why);
        judge_ends(2'b00);
        if (link_up) begin
            $display("%t receiver: link down, %s", $realtime, why);
            emit(ITEM_LINK_DOWN, '0);
        end
        link_up        = 1'b0;
        in_packet      = 1'b0;
        sequence_known = 1'b0;
        status_column  = -1;
        align_column   = -1;
    endfunction

    // A column holds lane i's {control, value} in bits 9i+8 to 9i
    function automatic bit all_control(input logic [71:0] column, input logic [7:0] symbol);
        for (int lane = 0; lane < 8; lane++)
            if (column[9 * lane +: 9] != {1'b1, symbol}) return 0;
        return 1;
    endfunction

    // Deskew on /A/, then take one symbol from every lane as a column
    task automatic process_columns();
        logic [71:0] column;
        realtime     earliest, latest;
        int          earliest_lane;
        for (int lane = 0; lane < 8; lane++)
            if (!locked[lane]) return;

        if (!link_up) begin
            // Drop symbols until every lane holds an /A/ at its head
            for (int lane = 0; lane < 8; lane++)
                while (ring_count[lane] > 0 && ring_symbol[lane][ring_head[lane]] != {1'b1, K28_3}) ring_pop(lane);
            for (int lane = 0; lane < 8; lane++)
                if (ring_count[lane] == 0) return;
            earliest      = ring_time[0][ring_head[0]];
            latest        = earliest;
            earliest_lane = 0;
            for (int lane = 1; lane < 8; lane++) begin
                if (ring_time[lane][ring_head[lane]] < earliest) begin
                    earliest      = ring_time[lane][ring_head[lane]];
                    earliest_lane = lane;
                end
                if (ring_time[lane][ring_head[lane]] > latest) latest = ring_time[lane][ring_head[lane]];
            end
            if (latest - earliest >= symbol_time) begin
                ring_pop(earliest_lane);
                return;
            end
            link_up        = 1'b1;
            since_align    = 0;
            status_column  = -1;
            align_column   = -1;
            last_status    = $realtime;
            expect_align   = 1'b0;
            sequence_known = 1'b0;
            $display("%t receiver: link up", $realtime);
            emit(ITEM_LINK_UP, '0);
        end

        forever begin
            for (int lane = 0; lane < 8; lane++)
                if (ring_count[lane] == 0) return;
            for (int lane = 0; lane < 8; lane++) begin
                column[9 * lane +: 9] = ring_symbol[lane][ring_head[lane]];
                ring_pop(lane);
            end
            take_column(column);
            if (!link_up) return;
        end
    endtask

    task automatic take_column(input logic [71:0] column);
        logic [63:0] data;
        bit          any_control, any_align, status_form;
        columns++;
        since_align++;
        any_control = 1'b0;
        any_align   = 1'b0;
        status_form = column[8:0] == {1'b1, K28_1};
        for (int lane = 0; lane < 8; lane++) begin
            data[8 * lane +: 8] = column[9 * lane +: 8];
            if (column[9 * lane + 8]) begin
                any_control = 1'b1;
                if (lane > 0) status_form = 1'b0;
            end
            if (column[9 * lane +: 9] == {1'b1, K28_3}) any_align = 1'b1;
        end

        if (expect_align && !all_control(column, K28_3)) error("status column not followed by /A/");
        expect_align = 1'b0;

        if (!any_control) begin
            if (in_packet) words.push_back(data);
            else error("data column between packets");
        end else if (all_control(column, K28_3)) begin
            if (in_packet) packet_error("/A/ inside a packet");
            if (since_align > align_limit) error($sformatf("/A/ %0d columns after the previous one", since_align));
            since_align = 0;
            if (align_column >= 0 && columns - align_column > widest_align_gap)
                widest_align_gap = columns - align_column;
            align_column = columns;
        end else if (any_align) begin
            link_down("/A/ not on every lane");
        end else if (all_control(column, K28_5)) begin
            if (in_packet) packet_error("/I/ inside a packet");
        end else if (all_control(column, K27_7)) begin
            if (in_packet) packet_error("/S/ inside a packet");
            in_packet     = 1'b1;
            packet_column = columns;
            words.delete();
        end else if (all_control(column, K29_7)) begin
            if (!in_packet) error("/T/ outside a packet");
            else take_packet();
            in_packet = 1'b0;
        end else if (status_form) begin
            if (in_packet) packet_error("/Q/ inside a packet");
            if (status_column >= 0 && columns - status_column > widest_status_gap)
                widest_status_gap = columns - status_column;
            status_column = columns;
            take_status(data);
        end else begin
            error($sformatf("column of mixed symbols %h", data));
            if (in_packet) packet_error("bad column inside a packet");
        end
        if (since_align > align_limit) begin
            error($sformatf("no /A/ for %0d columns", since_align));
            since_align = 0;
        end
        if ($realtime - last_status > status_limit * status_scale) begin
            error($sformatf("no /Q/ for %.1f ns", $realtime - last_status));
            last_status = $realtime;
        end
    endtask

    task automatic packet_error(input string what);
        packets_cut++;
        cut_after_status = status_column < 0 ? -1 : columns - status_column;
        error(what);
        in_packet = 1'b0;
        words.delete();
    endtask

    realtime valid_rises[$], valid_falls[$];

    function automatic bit valid_rose_between(input realtime first, input realtime last);
        for (int i = 0; i < valid_rises.size(); i++)
            if (valid_rises[i] > first && valid_rises[i] < last) return 1;
        return 0;
    endfunction

    function automatic bit valid_fell_between(input realtime first, input realtime last);
        for (int i = 0; i < valid_falls.size(); i++)
            if (valid_falls[i] > first && valid_falls[i] < last) return 1;
        return 0;
    endfunction

    task automatic take_status(input logic [63:0] data);
        if (data[63:32] != 32'h0) error($sformatf("/Q/ lanes 4 to 7 carry %h", data[63:32]));
        if (data[8] && !status_valid) valid_rises.push_back($realtime);
        if (!data[8] && status_valid) valid_falls.push_back($realtime);
        judge_ends({1'b1, data[8]});
        status_valid        = data[8];
        status_frame_active = data[9];
        status_input_up     = data[10];
        status_frame        = data[31:16];
        status_time         = $realtime;
        status_columns++;
        last_status  = $realtime;
        expect_align = 1'b1;
        -> status_seen;
    endtask

    // Check a packet's form, CRC and sequence, then hand its content on
    logic [7:0] payload[$];

    task automatic take_packet();
        logic [63:0] header, word;
        logic [31:0] crc;
        logic [7:0]  kind;
        int          count, edge_count, payload_bytes;
        logic [79:0] value;
        if (words.size() < 3) begin
            error($sformatf("packet of %0d words", words.size()));
            return;
        end
        header = words[0];
        kind   = header[7:0];
        count  = int'(header[15:8]) + 1;
        if (count != words.size() - 2) begin
            error($sformatf("packet type %02h: header says %0d payload words, %0d received", kind, count,
                            words.size() - 2));
            return;
        end
        crc = 32'hFFFFFFFF;
        for (int i = 0; i < words.size() - 1; i++) crc = crc_word(crc, words[i]);
        crc ^= 32'hFFFFFFFF;
        if (words[words.size() - 1] != {32'h0, crc}) begin
            error($sformatf("packet type %02h: CRC word %h, expected %h", kind, words[words.size() - 1], crc));
            return;
        end
        // Accept 0 whatever was expected, because the sender restarts at 0 after its reset
        if (sequence_known && header[31:16] != expected_sequence && header[31:16] != 16'd0)
            error($sformatf("packet sequence %0d, expected %0d", header[31:16], expected_sequence));
        sequence_known    = 1'b1;
        expected_sequence = header[31:16] + 16'd1;
        packets++;

        case (kind)
            PACKET_FRAME_START, PACKET_FRAME_END: begin
                if (count != 1) error($sformatf("packet type %02h with %0d words", kind, count));
                if (header[63:32] != 0) error($sformatf("packet type %02h with header %h", kind, header));
                if (kind == PACKET_FRAME_START) begin
                    emit(ITEM_FRAME_START, {16'h0, words[1]});
                    frame_starts++;
                    last_frame_start = $realtime;
                end else begin
                    frame_ends++;
                    last_frame_end = $realtime;
                    ends_waiting.push_back(int'(frame_ends % 65536));
                    emit(ITEM_FRAME_END, {16'(frame_ends), words[1]});
                end
            end
            PACKET_EDGES: begin
                edge_count    = int'(header[39:32]);
                payload_bytes = 10 * edge_count;
                if (edge_count < 1 || edge_count > 64 || count != (payload_bytes + 7) / 8 || header[63:40] != 0)
                    error($sformatf("edge packet of %0d edges in %0d words", edge_count, count));
                payload.delete();
                for (int i = 1; i <= count; i++) begin
                    word = words[i];
                    for (int b = 0; b < 8; b++) payload.push_back(word[8 * b +: 8]);
                end
                for (int n = 0; n < edge_count && 10 * n + 9 < payload.size(); n++) begin
                    for (int b = 0; b < 10; b++) value[8 * b +: 8] = payload[10 * n + b];
                    edges++;
                    emit(ITEM_EDGE, value);
                end
                for (int b = payload_bytes; b < payload.size(); b++)
                    if (payload[b] != 0) error("edge packet padding is not zero");
            end
            default: error($sformatf("unknown packet type %02h", kind));
        endcase
    endtask

    // Forget the sequence after a reset of the sender
    function automatic void restart_sequence();
        sequence_known = 1'b0;
    endfunction

endmodule
