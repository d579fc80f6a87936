// Lane merge testbench

`timescale 1ns / 1ps

module lane_merge_tb #(
    parameter int LANES             = 8,
    parameter int LANE_BUFFER_DEPTH = 1024
);

    localparam int LANE_BITS  = LANES > 1 ? $clog2(LANES) : 1;
    localparam int BW         = $clog2(LANE_BUFFER_DEPTH);
    localparam int ERROR_LANE = LANES > 3 ? 3 : LANES - 1;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = !clk;

    logic                   flush = 1'b0, frame_start = 1'b0, fetch_done = 1'b0;
    logic                   oq_valid, oq_ready;
    logic [LANE_BITS-1:0]   oq_lane;
    logic [15:0]            oq_seq;
    logic [LANES-1:0]       buf_valid, buf_ready;
    logic [LANES-1:0][63:0] buf_word0, buf_word1;
    logic                   edge_valid, edge_ready;
    logic [71:0]            edge_code0, edge_code1;
    logic                   frame_drained, seq_mismatch, merge_uncorrectable;
    logic [31:0]            frame_edge_count;
    logic [1:0]             scrub_corrected, scrub_uncorrectable;

    lane_merge #(.LANES(LANES), .LANE_BUFFER_DEPTH(LANE_BUFFER_DEPTH)) dut (
        .clk, .rst, .flush, .frame_start,
        .oq_valid, .oq_ready, .oq_lane, .oq_seq,
        .buf_valid, .buf_ready, .buf_word0, .buf_word1,
        .edge_valid, .edge_ready, .edge_code0, .edge_code1,
        .fetch_done, .frame_drained, .frame_edge_count, .seq_mismatch, .merge_uncorrectable,
        .scrub_corrected, .scrub_uncorrectable
    );

    // Decode the output codewords
    logic [63:0] edge_word0, edge_word1;
    logic        corrected0, corrected1, uncorrectable0, uncorrectable1;
    logic [7:0]  syndrome0, syndrome1;

    secded_dec decode0 (.code(edge_code0), .data(edge_word0), .corrected(corrected0),
                        .uncorrectable(uncorrectable0), .syndrome(syndrome0));
    secded_dec decode1 (.code(edge_code1), .data(edge_word1), .corrected(corrected1),
                        .uncorrectable(uncorrectable1), .syndrome(syndrome1));

    // Frame description
    typedef struct {
        int          lane;
        int          edges;
        logic [15:0] seq;
        logic [15:0] marker_seq;
        int          first_edge;
    } piece_t;

    piece_t      pieces [$];
    logic [79:0] expected [$];
    logic [79:0] received [$];
    int          lane_pieces [LANES][$];
    int          oq_sent;
    int          stall_percent = 30;
    int          drained_pulses = 0, mismatch_pulses = 0, uncorrectable_pulses = 0;
    logic [31:0] drained_count;
    bit          frame_running = 1'b0;

    int passed = 0, failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
            $display("PASS %s", what);
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    // Build a frame of pieces on random lanes
    int only_lane = -1;
    bit hold_output = 1'b0;

    task automatic plan_frame(input int count, input int max_edges, input int mismatch_at);
        pieces.delete();
        expected.delete();
        for (int l = 0; l < LANES; l++) lane_pieces[l].delete();
        for (int p = 0; p < count; p++) begin
            piece_t piece;
            int roll;
            roll = $urandom_range(0, 99);
            piece.lane       = only_lane >= 0 ? only_lane : $urandom_range(0, LANES - 1);
            piece.edges      = roll < 20 ? 0 : roll < 90 ? $urandom_range(1, 12) : $urandom_range(1, max_edges);
            piece.seq        = 16'(p);
            piece.marker_seq = p == mismatch_at ? 16'(p + 5) : 16'(p);
            piece.first_edge = expected.size();
            for (int e = 0; e < piece.edges; e++)
                expected.push_back({$urandom(), $urandom(), 16'($urandom())});
            lane_pieces[piece.lane].push_back(p);
            pieces.push_back(piece);
        end
    endtask

    // Order queue writer
    always_ff @(posedge clk) begin
        if (rst || flush || !frame_running) begin
            oq_valid <= 1'b0;
        end else begin
            if (oq_valid && oq_ready) oq_sent <= oq_sent + 1;
            if ((!oq_valid || oq_ready) && oq_sent + int'(oq_valid && oq_ready) < pieces.size()) begin
                int next;
                next = oq_sent + int'(oq_valid && oq_ready);
                oq_valid <= $urandom_range(0, 99) >= stall_percent;
                oq_lane  <= LANE_BITS'(pieces[next].lane);
                oq_seq   <= pieces[next].seq;
            end else if (oq_valid && oq_ready) begin
                oq_valid <= 1'b0;
            end
        end
    end

    // Stroker lanes: each writes its own pieces in order, after their order queue entry
    int lane_piece_index [LANES];
    int lane_entry_index [LANES];

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (rst || flush || !frame_running) begin
                buf_valid[l]        <= 1'b0;
                lane_piece_index[l] <= 0;
                lane_entry_index[l] <= 0;
            end else begin
                int pi, ei;
                pi = lane_piece_index[l];
                ei = lane_entry_index[l];
                if (buf_valid[l] && buf_ready[l]) begin
                    if (ei == pieces[lane_pieces[l][pi]].edges) begin
                        pi = pi + 1;
                        ei = 0;
                    end else begin
                        ei = ei + 1;
                    end
                end
                lane_piece_index[l] <= pi;
                lane_entry_index[l] <= ei;
                buf_valid[l] <= 1'b0;
                if (pi < lane_pieces[l].size() && lane_pieces[l][pi] < oq_sent &&
                    $urandom_range(0, 99) >= stall_percent) begin
                    piece_t piece;
                    piece = pieces[lane_pieces[l][pi]];
                    buf_valid[l] <= 1'b1;
                    if (ei == piece.edges) begin
                        buf_word0[l] <= '0;
                        buf_word1[l] <= {16'd0, piece.marker_seq, 15'd0, 1'b1, 16'd0};
                    end else begin
                        buf_word0[l] <= expected[piece.first_edge + ei][79:16];
                        buf_word1[l] <= {48'd0, expected[piece.first_edge + ei][15:0]};
                    end
                end
            end
        end
    end

    // Edge sink
    int decode_errors = 0;

    always_ff @(posedge clk) begin
        edge_ready <= !hold_output && $urandom_range(0, 99) >= stall_percent;
        if (edge_valid && edge_ready) begin
            received.push_back({edge_word0, edge_word1[15:0]});
            if (corrected0 || corrected1 || uncorrectable0 || uncorrectable1 || edge_word1[63:16] != '0)
                decode_errors <= decode_errors + 1;
        end
        if (frame_drained) begin
            drained_pulses <= drained_pulses + 1;
            drained_count  <= frame_edge_count;
        end
        if (seq_mismatch) mismatch_pulses <= mismatch_pulses + 1;
        if (merge_uncorrectable) uncorrectable_pulses <= uncorrectable_pulses + 1;
    end

    task automatic start_frame();
        received.delete();
        drained_pulses   = 0;
        mismatch_pulses  = 0;
        uncorrectable_pulses = 0;
        oq_sent          = 0;
        @(negedge clk);
        frame_start = 1'b1;
        @(negedge clk);
        frame_start   = 1'b0;
        frame_running = 1'b1;
    endtask

    task automatic finish_frame(output int cycles);
        cycles = 0;
        while (oq_sent < pieces.size()) begin
            @(negedge clk);
            cycles++;
        end
        fetch_done = 1'b1;
        @(negedge clk);
        fetch_done = 1'b0;
        while (drained_pulses == 0 && cycles < 500000) begin
            @(negedge clk);
            cycles++;
        end
        repeat (20) @(negedge clk);
        frame_running = 1'b0;
    endtask

    task automatic run_frame(input string name, input int count, input int max_edges, input int stall);
        int cycles;
        bit same;
        stall_percent = stall;
        plan_frame(count, max_edges, -1);
        start_frame();
        finish_frame(cycles);
        same = received.size() == expected.size();
        foreach (received[i]) if (i < expected.size() && received[i] != expected[i]) same = 1'b0;
        $display("%s: %0d pieces, %0d edges expected, %0d received, %0d cycles", name, count,
                 expected.size(), received.size(), cycles);
        check(same, {name, ": edges leave in piece order"});
        check(drained_pulses == 1 && drained_count == 32'(expected.size()), {name, ": one frame_drained with the edge count"});
        check(mismatch_pulses == 0 && uncorrectable_pulses == 0 && decode_errors == 0, {name, ": no mismatch or error"});
    endtask

    // Frame of equal pieces of six edges on the planned lanes
    task automatic plan_six_edge_pieces(input int count);
        plan_frame(count, 1, -1);
        foreach (pieces[p]) pieces[p].edges = 6;
        expected.delete();
        foreach (pieces[p]) begin
            pieces[p].first_edge = expected.size();
            for (int e = 0; e < 6; e++) expected.push_back({$urandom(), $urandom(), 16'($urandom())});
        end
        uncorrectable_pulses = 0;
    endtask

    // Flip bits of one stored codeword through the RAM's upset hook
    task automatic inject(input int bank, input int address, input int word, input logic [71:0] mask);
        @(negedge clk);
        dut.buffer.inject_bank    = bank;
        dut.buffer.inject_address = address;
        dut.buffer.inject_word    = word;
        dut.buffer.inject_mask    = mask;
        dut.buffer.inject_request = 1'b1;
        @(negedge clk);
    endtask

    initial begin
        int cycles;
        void'($urandom(7));
        buf_valid = '0;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (4) @(negedge clk);

        run_frame("small pieces", 400, 40, 30);
        run_frame("no stalls", 400, 30, 0);
        run_frame("heavy stalls", 300, 30, 70);
        run_frame("pieces larger than a lane buffer", 40, 3 * LANE_BUFFER_DEPTH, 20);

        // Empty pieces only
        stall_percent = 10;
        plan_frame(200, 1, -1);
        foreach (pieces[p]) pieces[p].edges = 0;
        expected.delete();
        start_frame();
        finish_frame(cycles);
        check(received.size() == 0 && drained_pulses == 1 && drained_count == 0, "pieces with no edges drain");

        // Forced sequence mismatch
        plan_frame(100, 20, 37);
        start_frame();
        finish_frame(cycles);
        check(mismatch_pulses == 1, "a wrong end-of-piece number pulses seq_mismatch once");

        // Single and double bit errors in a stored lane buffer word
        for (int errors = 1; errors <= 2; errors++) begin
            bit same;
            logic [BW-1:0] target;
            only_lane     = ERROR_LANE;
            stall_percent = 10;
            plan_six_edge_pieces(60);
            hold_output = 1'b1;
            start_frame();
            while ((BW + 1)'(dut.wr_pointer[ERROR_LANE] - dut.rd_pointer[ERROR_LANE]) < (BW + 1)'(300)) @(negedge clk);
            target = BW'(dut.rd_pointer[ERROR_LANE] + (BW + 1)'(150));
            inject(ERROR_LANE, target, 0, errors == 2 ? (72'd1 << 17) | (72'd1 << 40) : 72'd1 << 17);
            hold_output = 1'b0;
            finish_frame(cycles);
            same = received.size() == expected.size();
            foreach (received[i]) if (i < expected.size() && received[i] != expected[i]) same = 1'b0;
            if (errors == 1)
                check(same && uncorrectable_pulses == 0, "a single-bit error in a lane buffer word is corrected");
            else
                check(uncorrectable_pulses == 1, $sformatf("a double-bit error in a lane buffer word pulses merge_uncorrectable (%0d pulses)", uncorrectable_pulses));
        end

        // Single-bit errors in many stored words, in both words of an entry, stall the reads while they are corrected
        begin
            bit same;
            int injected;
            only_lane     = ERROR_LANE;
            stall_percent = 0;
            plan_six_edge_pieces(80);
            hold_output = 1'b1;
            start_frame();
            while ((BW + 1)'(dut.wr_pointer[ERROR_LANE] - dut.rd_pointer[ERROR_LANE]) < (BW + 1)'(400)) @(negedge clk);
            injected = 0;
            for (int k = 0; k < 200; k += 3) begin
                inject(ERROR_LANE, BW'(dut.rd_pointer[ERROR_LANE] + (BW + 1)'(k)), k % 2, 72'd1 << (k % 72));
                injected++;
            end
            hold_output = 1'b0;
            finish_frame(cycles);
            same = received.size() == expected.size();
            foreach (received[i]) if (i < expected.size() && received[i] != expected[i]) same = 1'b0;
            check(same && uncorrectable_pulses == 0,
                  $sformatf("%0d corrected words leave unchanged and in order, %0d cycles", injected, cycles));
        end
        only_lane = -1;

        // Flush in mid-frame, then a clean frame
        stall_percent = 30;
        plan_frame(400, 60, -1);
        start_frame();
        while (received.size() < 200) @(negedge clk);
        flush = 1'b1;
        repeat (4) @(negedge clk);
        flush         = 1'b0;
        frame_running = 1'b0;
        repeat (2) @(negedge clk);
        check(!edge_valid && oq_ready && buf_ready == '1, "flush empties the merge");
        repeat (10) @(negedge clk);
        check(!edge_valid, "nothing leaves after the flush");
        run_frame("frame after a flush", 300, 30, 30);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "lane_merge_tb failed");
        $finish;
    end

endmodule
