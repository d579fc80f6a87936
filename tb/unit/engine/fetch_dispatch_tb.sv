// Fetch and dispatch testbench

`timescale 1ns / 1ps

module fetch_dispatch_tb #(
    parameter int LANES = 8
);

    localparam int MAX_REC   = 200000;
    localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = !clk;

    // Plusargs
    string  sram_file, pieces_file, styles_file;
    int     frame, buffer, glyphs, expect_error, seed, flip_word, flip_mask_low, flip_mask_high, flip_mask_check;
    int     stall_percent, max_latency;

    // Device under test signals
    logic         flush, frame_start, glyphs_valid;
    logic [1:0]   frame_buffer;
    logic [15:0]  frame_number;
    logic         list_error, fetch_uncorrectable, fetch_corrected;
    logic         rd_req_valid, rd_req_ready, rd_resp_valid, rd_resp_ready;
    logic [19:0]  rd_req_addr;
    logic [71:0]  rd_resp_code;
    logic         sram_rst_evt;
    logic         ev_valid, ev_ready;
    logic [2:0]   ev_kind;
    logic [1:0]   ev_segment;
    logic [127:0] ev_data;
    logic         style_we;
    logic [7:0]   style_addr;
    logic [63:0]  style_wdata;
    logic [LANES-1:0]        lane_valid, lane_ready;
    logic [LANES-1:0][139:0] lane_rec;
    logic         oq_valid, oq_ready;
    logic [LANE_BITS-1:0] oq_lane;
    logic [15:0]  oq_seq;
    logic         fetch_done, style_uncorrectable, queue_uncorrectable, scrub_corrected, scrub_uncorrectable;
    logic         dash_valid, dash_ready, dash_first;
    logic [LANE_BITS-1:0] dash_lane;

    list_fetch fetch (
        .clk, .rst, .flush,
        .frame_start, .frame_buffer, .frame_number, .glyphs_valid,
        .list_error, .fetch_uncorrectable, .fetch_corrected,
        .rd_req_valid, .rd_req_ready, .rd_req_addr,
        .rd_resp_valid, .rd_resp_ready, .rd_resp_code, .sram_rst_evt,
        .ev_valid, .ev_ready, .ev_kind, .ev_segment, .ev_data
    );

    dispatch #(.LANES(LANES)) dispatch (
        .clk, .rst, .flush, .frame_start,
        .ev_valid, .ev_ready, .ev_kind, .ev_segment, .ev_data,
        .style_we, .style_addr, .style_wdata,
        .lane_valid, .lane_ready, .lane_rec,
        .oq_valid, .oq_ready, .oq_lane, .oq_seq,
        .dash_valid, .dash_ready, .dash_lane, .dash_first,
        .fetch_done, .style_uncorrectable, .queue_uncorrectable, .scrub_corrected, .scrub_uncorrectable
    );

    // SRAM image and read port model, responses in order after a random latency
    logic [63:0] sram [1048576];
    logic [63:0] response_data;
    logic [71:0] response_code;

    secded_enc encoder (.data(response_data), .code(response_code));

    typedef struct {
        longint due;
        logic [19:0] addr;
    } request_t;

    request_t requests[$];
    longint   cycle = 0;
    int       issued = 0;

    always_ff @(posedge clk) cycle <= cycle + 1;

    always_comb begin
        response_data = '0;
        if (requests.size() != 0) response_data = sram[requests[0].addr];
        rd_resp_valid = requests.size() != 0 && requests[0].due <= cycle && !rst;
        rd_resp_code  = response_code;
        if (rd_resp_valid && requests[0].addr == 20'(flip_word))
            rd_resp_code = response_code ^ {8'(flip_mask_check), 32'(flip_mask_high), 32'(flip_mask_low)};
    end

    always_ff @(posedge clk) begin
        if (rd_resp_valid && rd_resp_ready) void'(requests.pop_front());
        if (rd_req_valid && rd_req_ready) begin
            requests.push_back('{due: cycle + 4 + longint'($urandom_range(0, max_latency)), addr: rd_req_addr});
            issued <= issued + 1;
        end
        rd_req_ready <= $urandom_range(0, 99) >= stall_percent;
    end

    // Collect records per lane and the order queue
    logic [139:0] lane_records [LANES][$];
    logic [18:0]  order [$];
    logic [3:0]   dash_entries [$];
    int           error_pulses = 0, uncorrectable_pulses = 0, corrected_pulses = 0, done_pulses = 0;

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (lane_valid[l] && lane_ready[l]) lane_records[l].push_back(lane_rec[l]);
            lane_ready[l] <= $urandom_range(0, 99) >= stall_percent;
        end
        if (oq_valid && oq_ready) order.push_back({3'(oq_lane), oq_seq});
        if (dash_valid && dash_ready) dash_entries.push_back({3'(dash_lane), dash_first});
        dash_ready <= $urandom_range(0, 99) >= stall_percent / 2;
        oq_ready <= $urandom_range(0, 99) >= stall_percent / 2;
        if (list_error) error_pulses <= error_pulses + 1;
        if (fetch_uncorrectable) uncorrectable_pulses <= uncorrectable_pulses + 1;
        if (fetch_corrected) corrected_pulses <= corrected_pulses + 1;
        if (fetch_done) done_pulses <= done_pulses + 1;
    end

    // Checks
    int passed = 0, failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    // Check every lane choice: the sweep sees each lane's queue once, and since only reads change the queues
    // during the sweep, the chosen lane must hold no more entries than any lane held when the sweep began
    localparam int QW = 6;

    int sweep_start [LANES];
    int choices = 0, wrong_choices = 0;

    // When every queue was empty as the sweep began, every lane ties and the lane after the last one chosen wins
    int last_choice = 0, tie_choices = 0, wrong_ties = 0;

    function automatic int queue_used(input int lane);
        return int'(7'(dispatch.committed[lane] - dispatch.rd_pointer[lane]));
    endfunction

    always_ff @(posedge clk) begin
        if (!rst && dispatch.c.state == 3'd2 && dispatch.c.sweep == '0)
            for (int l = 0; l < LANES; l++) sweep_start[l] <= queue_used(l);
        if (!rst && dispatch.c.state == 3'd2 && dispatch.n.state != 3'd2) begin
            int chosen, least;
            bit all_empty;
            chosen = int'(dispatch.n.lane);
            least  = 1 << QW;
            for (int l = 0; l < LANES; l++) if (sweep_start[l] < least) least = sweep_start[l];
            choices <= choices + 1;
            all_empty = 1'b1;
            for (int l = 0; l < LANES; l++) if (sweep_start[l] != 0) all_empty = 1'b0;
            if (all_empty) begin
                tie_choices <= tie_choices + 1;
                if (chosen != (last_choice + 1) % LANES) begin
                    if (wrong_ties == 0)
                        $display("lane choice: lane %0d taken on a tie of empty queues, lane %0d chosen last", chosen,
                                 last_choice);
                    wrong_ties <= wrong_ties + 1;
                end
            end
            last_choice <= chosen;
            if (queue_used(chosen) > least || queue_used(chosen) > (1 << QW) - 12) begin
                if (wrong_choices == 0)
                    $display("lane choice: lane %0d holds %0d entries, lane queues held %0d or fewer", chosen,
                             queue_used(chosen), least);
                wrong_choices <= wrong_choices + 1;
            end
        end
    end

    logic [139:0] expected [MAX_REC];
    logic [63:0]  style_table [256];

    initial begin
        int expected_count, timeout, flip_expected;
        int seen_pieces, compared, extra, dash_position, lane_position[LANES];
        bit mismatch;

        if (!$value$plusargs("sram=%s", sram_file)) $fatal(1, "no +sram");
        if (!$value$plusargs("pieces=%s", pieces_file)) $fatal(1, "no +pieces");
        if (!$value$plusargs("styles=%s", styles_file)) $fatal(1, "no +styles");
        if (!$value$plusargs("frame=%d", frame)) frame = 0;
        if (!$value$plusargs("buffer=%d", buffer)) buffer = 0;
        if (!$value$plusargs("glyphs=%d", glyphs)) glyphs = 0;
        if (!$value$plusargs("expect_error=%d", expect_error)) expect_error = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 20;
        if (!$value$plusargs("latency=%d", max_latency)) max_latency = 12;
        if (!$value$plusargs("flip_word=%h", flip_word)) flip_word = -1;
        if (!$value$plusargs("flip_low=%h", flip_mask_low)) flip_mask_low = 0;
        if (!$value$plusargs("flip_high=%h", flip_mask_high)) flip_mask_high = 0;
        if (!$value$plusargs("flip_check=%h", flip_mask_check)) flip_mask_check = 0;
        if (!$value$plusargs("flip_expect=%d", flip_expected)) flip_expected = 0;
        void'($urandom(seed));

        for (int i = 0; i < 1048576; i++) sram[i] = '0;
        $readmemh(sram_file, sram);
        $readmemh(pieces_file, expected);
        $readmemh(styles_file, style_table);
        if (!$value$plusargs("records=%d", expected_count)) $fatal(1, "no +records");
        $display("fetch_dispatch_tb: %0d expected records, frame %0h in buffer %0d", expected_count, frame, buffer);

        flush        = 1'b0;
        frame_start  = 1'b0;
        frame_buffer = 2'(buffer);
        frame_number = 16'(frame);
        glyphs_valid = glyphs != 0;
        sram_rst_evt = 1'b0;
        style_we     = 1'b0;
        style_addr   = '0;
        style_wdata  = '0;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (4) @(negedge clk);

        // Broadcast the style table
        for (int i = 0; i < 256; i++) begin
            style_we    = 1'b1;
            style_addr  = 8'(i);
            style_wdata = style_table[i];
            @(negedge clk);
        end
        style_we = 1'b0;
        repeat (2) @(negedge clk);

        frame_start = 1'b1;
        @(negedge clk);
        frame_start = 1'b0;

        timeout = 0;
        while (done_pulses == 0 && error_pulses == 0 && uncorrectable_pulses == 0 && timeout < 2000000) begin
            @(posedge clk);
            timeout++;
        end
        repeat (400) @(posedge clk);
        $display("fetch_dispatch_tb: stopped after %0d cycles, %0d read requests", timeout, issued);

        // Rebuild the piece stream in order queue order
        check(timeout < 2000000, "frame ends before the time-out");
        if (flip_expected == 2) begin
            check(uncorrectable_pulses == 1, "one fetch_uncorrectable pulse");
            check(error_pulses == 0 && done_pulses == 0, "no list error and no fetch_done after a bad word");
        end else if (expect_error != 0) begin
            check(error_pulses == 1, "one list_error pulse");
            check(done_pulses == 0, "no fetch_done after a list error");
        end else begin
            check(error_pulses == 0, "no list_error pulse");
            check(done_pulses == 1, "one fetch_done pulse");
        end
        if (flip_expected == 1) check(corrected_pulses >= 1, "corrected word counted");
        check(uncorrectable_pulses == 0 || flip_expected == 2, "no unexpected fetch_uncorrectable");
        check(style_uncorrectable == 1'b0 && queue_uncorrectable == 1'b0, "no style_uncorrectable or queue_uncorrectable");

        compared     = 0;
        extra        = 0;
        dash_position = 0;
        seen_pieces  = 0;
        mismatch     = 1'b0;
        for (int l = 0; l < LANES; l++) lane_position[l] = 0;
        foreach (order[p]) begin
            int lane;
            logic [139:0] record;
            lane = int'(order[p][18:16]);
            if (order[p][15:0] != 16'(p)) begin
                if (!mismatch) $display("order entry %0d carries sequence %0d", p, order[p][15:0]);
                mismatch = 1'b1;
            end
            // A dashed head also makes a dash chain entry
            if (lane_position[lane] < lane_records[lane].size() && lane_records[lane][lane_position[lane]][34]) begin
                if (dash_position >= dash_entries.size() ||
                    dash_entries[dash_position] != {3'(lane), lane_records[lane][lane_position[lane]][136]}) begin
                    if (!mismatch) $display("dash chain entry %0d does not match piece %0d", dash_position, p);
                    mismatch = 1'b1;
                end
                dash_position++;
            end
            do begin
                if (lane_position[lane] >= lane_records[lane].size()) begin
                    if (!mismatch) $display("lane %0d runs out of records in piece %0d", lane, p);
                    mismatch = 1'b1;
                    break;
                end
                record = lane_records[lane][lane_position[lane]];
                lane_position[lane]++;
                // A list error can leave pieces of its unfinished subpath, which the model drops
                if (compared >= expected_count && (expect_error != 0 || flip_expected == 2)) begin
                    extra++;
                end else if (compared >= expected_count || record !== expected[compared]) begin
                    if (!mismatch)
                        $display("record %0d (piece %0d, lane %0d): got %035h expected %035h",
                                 compared, p, lane, record, expected[compared]);
                    mismatch = 1'b1;
                end
                compared++;
            end while (record[139:137] != 3'd4);
            seen_pieces++;
        end
        if (dash_position != dash_entries.size()) begin
            if (!mismatch) $display("%0d dash chain entries for %0d dashed pieces", dash_entries.size(), dash_position);
            mismatch = 1'b1;
        end
        for (int l = 0; l < LANES; l++)
            if (lane_position[l] != lane_records[l].size()) begin
                if (!mismatch) $display("lane %0d holds records outside the order queue", l);
                mismatch = 1'b1;
            end
        if (flip_expected == 2)
            check(!mismatch, "records before the bad word match the model");
        else if (expect_error != 0)
            check(!mismatch && compared - extra == expected_count, "records before the error match the model");
        else
            check(!mismatch && compared == expected_count, "every record matches the model in order");
        $display("fetch_dispatch_tb: %0d pieces, %0d records compared, %0d past the model", seen_pieces, compared, extra);
        check(wrong_choices == 0, $sformatf("%0d lane choices take the lane with the most free entries", choices));
        check(wrong_ties == 0, $sformatf("%0d choices among empty queues take the lane after the last one", tie_choices));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "fetch_dispatch_tb failed");
        $finish;
    end

endmodule
