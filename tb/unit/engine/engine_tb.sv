// Engine domain testbench: frame control, fetch, dispatch, lanes and merge

`timescale 1ns / 1ps

module engine_tb #(
    parameter int LANES             = 8,
    parameter int LANE_BUFFER_DEPTH = 1024
);

    localparam int MAX_EDGES = 400000;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = !clk;

    // Plusargs
    string sram_file, edges_file, styles_file;
    int    frame, buffer, glyphs, expect_edges, expect_valid, seed, stall_percent, max_latency, timeout_cycles;

    // Input link status
    logic rx_alive_toggle = 1'b0;
    int   alive_count = 0;

    always_ff @(posedge clk) begin
        alive_count <= alive_count + 1;
        if (alive_count % 64 == 63) rx_alive_toggle <= !rx_alive_toggle;
    end

    // Device under test
    logic        rd_req_valid, rd_req_ready, rd_resp_valid, rd_resp_ready;
    logic [19:0] rd_req_addr;
    logic [71:0] rd_resp_code;
    logic        bufmsg_valid, bufmsg_ready, grant_valid, grant_ready, grant_ok;
    logic [2:0]  bufmsg_kind;
    logic [1:0]  bufmsg_buffer, grant_buffer;
    logic [15:0] bufmsg_frame;
    logic        armed, copy_req, cw_valid, cw_ready, copy_taken;
    logic [15:0] armed_frame;
    logic [7:0]  cw_addr;
    logic [63:0] cw_data;
    logic        frame_done_evt, frame_done_valid;
    logic [3:0]  frame_done_cause;
    logic [31:0] frame_done_edges;
    logic        frame_active, out_valid, input_up, list_waiting, glyphs_valid, copying, uncorrectable_seen;
    logic        ctr_resp_valid, heartbeat;
    logic [31:0] ctr_resp_data;
    logic        tx_rec_valid, tx_rec_ready;
    logic [1:0]  tx_rec_tag;
    logic [71:0] tx_rec_code0, tx_rec_code1;

    engine_top #(.LANES(LANES), .LANE_BUFFER_DEPTH(LANE_BUFFER_DEPTH), .UNIT_CYCLES(750)) dut (
        .clk, .rst, .rst_device(rst), .rst_lock(rst),
        .rx_pll_locked(1'b1), .rx_aligned(1'b1), .rx_alive_toggle,
        .rx_evt_crc_toggle(1'b0), .rx_evt_seq_toggle(1'b0), .rx_evt_refused_toggle(1'b0),
        .rx_evt_header_toggle(1'b0), .rst_link_rx(1'b0), .rst_sram(1'b0), .sram_header_taken_toggle(1'b0),
        .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_resp_valid, .rd_resp_ready, .rd_resp_code,
        .sram_rst_evt(1'b0), .sram_scrub_corrected(1'b0), .sram_scrub_uncorrectable(1'b0),
        .bufmsg_valid, .bufmsg_ready, .bufmsg_kind, .bufmsg_buffer, .bufmsg_frame,
        .grant_valid, .grant_ready, .grant_ok, .grant_buffer,
        .armed, .armed_frame, .copy_req, .cw_valid, .cw_ready, .cw_addr, .cw_data,
        .cw_uncorrectable(1'b0), .copy_taken,
        .frame_done_evt, .frame_done_valid, .frame_done_cause, .frame_done_edges,
        .frame_active, .out_valid, .input_up, .list_waiting, .glyphs_valid, .copying, .uncorrectable_seen,
        .ctr_req(1'b0), .ctr_index(5'd0), .ctr_resp_valid, .ctr_resp_data,
        .ctr_clear(1'b0), .ctr_clear_index(5'd0),
        .watchdog_period(16'd0), .frame_time_limit(16'd0),
        .shadow_scrub_corrected(1'b0), .shadow_scrub_uncorrectable(1'b0),
        .heartbeat,
        .tx_rec_valid, .tx_rec_ready, .tx_rec_tag, .tx_rec_code0, .tx_rec_code1, .tx_abort(1'b0)
    );

    // SRAM read port model, in order with a random latency
    logic [63:0] sram [1048576];
    logic [63:0] response_data;
    logic [71:0] response_code;

    secded_enc encoder (.data(response_data), .code(response_code));

    typedef struct {
        longint      due;
        logic [19:0] addr;
    } request_t;

    request_t requests[$];
    longint   cycle = 0;

    always_ff @(posedge clk) cycle <= cycle + 1;

    always_comb begin
        response_data = '0;
        if (requests.size() != 0) response_data = sram[requests[0].addr];
        rd_resp_valid = requests.size() != 0 && requests[0].due <= cycle && !rst;
        rd_resp_code  = response_code;
    end

    always_ff @(posedge clk) begin
        if (rd_resp_valid && rd_resp_ready) void'(requests.pop_front());
        if (rd_req_valid && rd_req_ready)
            requests.push_back('{due: cycle + 6 + longint'($urandom_range(0, max_latency)), addr: rd_req_addr});
        rd_req_ready <= $urandom_range(0, 99) >= stall_percent;
    end

    // Output records
    logic [63:0] record_word0, record_word1;
    logic        corrected0, corrected1, uncorrectable0, uncorrectable1;
    logic [7:0]  syndrome0, syndrome1;

    secded_dec decode0 (.code(tx_rec_code0), .data(record_word0), .corrected(corrected0),
                        .uncorrectable(uncorrectable0), .syndrome(syndrome0));
    secded_dec decode1 (.code(tx_rec_code1), .data(record_word1), .corrected(corrected1),
                        .uncorrectable(uncorrectable1), .syndrome(syndrome1));

    logic [79:0] received [$];
    int          starts = 0, ends = 0, code_errors = 0, edges_outside = 0;
    logic [63:0] end_word;
    logic [15:0] start_frame;

    always_ff @(posedge clk) begin
        tx_rec_ready <= $urandom_range(0, 99) >= stall_percent;
        if (tx_rec_valid && tx_rec_ready) begin
            if (corrected0 || corrected1 || uncorrectable0 || uncorrectable1) code_errors <= code_errors + 1;
            case (tx_rec_tag)
                2'd0: begin
                    received.push_back({record_word0, record_word1[15:0]});
                    if (starts != 1 || ends != 0) edges_outside <= edges_outside + 1;
                end
                2'd1: begin
                    starts      <= starts + 1;
                    start_frame <= record_word0[15:0];
                end
                default: begin
                    ends     <= ends + 1;
                    end_word <= record_word0;
                end
            endcase
        end
    end

    // Trace the dash chain on request
    bit trace_dash = 1'b0;

    initial trace_dash = $test$plusargs("trace_dash");

    always_ff @(posedge clk)
        if (trace_dash) begin
            if (dut.dash_valid && dut.dash_ready)
                $display("%0t dash entry lane %0d first %0d", $time, dut.dash_lane, dut.dash_first);
            for (int l = 0; l < LANES; l++) begin
                if (dut.dash_chain.tail_passes[l])
                    $display("%0t length lane %0d %0d", $time, l, dut.chord_length[l]);
                if (dut.dash_start_valid[l])
                    $display("%0t start lane %0d %0d", $time, l, dut.dash_start[l]);
                if (dut.stroke_take[l] && dut.offer_kind[l] == 3'd0)
                    $display("%0t head lane %0d seq %0d dashed %0d", $time, l, dut.chord_rec[l][86:71],
                             dut.chord_rec[l][105]);
            end
            if (dut.dash_chain.pop) $display("%0t cursor takes lane %0d", $time, dut.dash_chain.queue_lane);
        end

    // Checks
    int passed = 0, failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
            $display("PASS %s", what);
            $fflush;
        end else begin
            failed++;
            $display("FAIL %s", what);
            $fflush;
        end
    endtask

    // Stop the run when a handshake never completes
    task automatic give_up(input string what);
        $display("FAIL time-out waiting for %s", what);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fflush;
        $fatal(1, "engine_tb stuck");
    endtask

    // Print where a stuck frame stopped
    task automatic show_state();
        $display("state: fetch %0d, dispatch %0d piece open %0d, merge head %0d lane %0d seq %0d, oq %0d/%0d",
                 dut.fetch.c.state, dut.dispatch.c.state, dut.dispatch.c.piece_open,
                 dut.merge.c.head_valid, dut.merge.c.head_lane, dut.merge.c.head_seq,
                 dut.merge.c.oq_rd_pointer, dut.merge.c.oq_wr_pointer);
        $display("lanes: piece valid %b ready %b, chord valid %b offered %b, hold %b, buffer valid %b ready %b",
                 dut.piece_valid, dut.piece_ready, dut.chord_valid, dut.offered, dut.tail_hold,
                 dut.buf_valid, dut.buf_ready);
        for (int l = 0; l < LANES; l++)
            $display("lane %0d buffer pointers %0d %0d", l, dut.merge.wr_pointer[l], dut.merge.rd_pointer[l]);
        $display("lane 0 flatten state %0d, stroke state %h", dut.lane[0].flatten.state, dut.lane[0].stroke.state);
        $display("dash chain: cursor waiting %0d lane %0d, queue %0d/%0d, starts %b, lengths %b, requests %b",
                 dut.dash_chain.c.waiting, dut.dash_chain.c.lane, dut.dash_chain.rd_pointer,
                 dut.dash_chain.wr_pointer, dut.dash_chain.c.start_valid, dut.dash_chain.c.length_valid,
                 dut.dash_req_valid);
        $fflush;
    endtask

    // Send one buffer message and note the grant seen with it
    logic       granted, grant_was_ok;
    logic [1:0] grant_was_buffer;

    task automatic send_message(input logic [2:0] kind, input logic [1:0] which);
        int cycles;
        bufmsg_valid  = 1'b1;
        bufmsg_kind   = kind;
        bufmsg_buffer = which;
        cycles        = 0;
        #1;
        while (!bufmsg_ready && cycles < 10000) begin
            @(negedge clk);
            #1;
            cycles++;
        end
        if (!bufmsg_ready) give_up("bufmsg_ready");
        granted          = grant_valid;
        grant_was_ok     = grant_ok;
        grant_was_buffer = grant_buffer;
        @(negedge clk);
        bufmsg_valid = 1'b0;
    endtask

    logic [79:0] expected [MAX_EDGES];
    logic [63:0] style_table [256];

    initial begin
        int waited, mismatches, first_bad;

        if (!$value$plusargs("sram=%s", sram_file)) $fatal(1, "no +sram");
        if (!$value$plusargs("edges=%s", edges_file)) $fatal(1, "no +edges");
        if (!$value$plusargs("styles=%s", styles_file)) $fatal(1, "no +styles");
        if (!$value$plusargs("count=%d", expect_edges)) $fatal(1, "no +count");
        if (!$value$plusargs("valid=%d", expect_valid)) $fatal(1, "no +valid");
        if (!$value$plusargs("frame=%d", frame)) frame = 0;
        if (!$value$plusargs("buffer=%d", buffer)) buffer = 0;
        if (!$value$plusargs("glyphs=%d", glyphs)) glyphs = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 20;
        if (!$value$plusargs("latency=%d", max_latency)) max_latency = 12;
        if (!$value$plusargs("timeout=%d", timeout_cycles)) timeout_cycles = 3000000;
        void'($urandom(seed));

        for (int i = 0; i < 1048576; i++) sram[i] = '0;
        $readmemh(sram_file, sram);
        $readmemh(edges_file, expected);
        $readmemh(styles_file, style_table);
        $display("engine_tb: %0d edges expected, valid %0d, frame %0h in buffer %0d",
                 expect_edges, expect_valid, frame, buffer);

        bufmsg_valid = 1'b0;
        bufmsg_kind  = '0;
        bufmsg_buffer = '0;
        bufmsg_frame = '0;
        grant_ready  = 1'b1;
        armed        = 1'b0;
        armed_frame  = '0;
        cw_valid     = 1'b0;
        cw_addr      = '0;
        cw_data      = '0;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // Wait for the input link, then hand over a complete list
        waited = 0;
        while (!input_up && waited < 2000) begin
            @(negedge clk);
            waited++;
        end
        check(input_up, "input link comes up");

        // Complete a glyph load when the case has a library
        if (glyphs != 0) begin
            send_message(3'd3, 2'd0);
            check(granted && grant_was_ok, "glyph load granted");
            send_message(3'd4, 2'd0);
            @(negedge clk);
            check(glyphs_valid, "glyph library valid");
        end

        bufmsg_frame = 16'(frame);
        send_message(3'd0, 2'd0);
        check(granted && grant_was_ok && grant_was_buffer == 2'(buffer), "list buffer granted as planned");
        send_message(3'd1, 2'(buffer));
        @(negedge clk);
        check(list_waiting, "list waits");

        // Arm the styles and serve the copy
        armed       = 1'b1;
        armed_frame = 16'(frame);
        waited = 0;
        while (!copying && waited < 100000) begin
            @(negedge clk);
            waited++;
        end
        if (!copying) give_up("copying");
        for (int i = 0; i < 256; i++) begin
            cw_valid = 1'b1;
            cw_addr  = 8'(i);
            cw_data  = style_table[i];
            #1;
            while (!cw_ready) begin
                @(negedge clk);
                #1;
            end
            @(negedge clk);
            cw_valid = 1'b0;
            if ($urandom_range(0, 99) < stall_percent) @(negedge clk);
        end

        armed = 1'b0;

        // Render
        waited = 0;
        while (!frame_done_evt && waited < timeout_cycles) begin
            @(negedge clk);
            waited++;
        end
        repeat (10) @(negedge clk);
        $display("engine_tb: frame took %0d cycles, %0d edges received", waited, received.size());

        check(waited < timeout_cycles, "frame ends before the time-out");
        if (waited >= timeout_cycles) show_state();
        check(starts == 1 && start_frame == 16'(frame), "one FRAME_START with the frame number");
        check(ends == 1 && end_word[15:0] == 16'(frame), "one FRAME_END with the frame number");
        check(end_word[16] == expect_valid[0], "FRAME_END valid bit as the model says");
        if (end_word[16] != expect_valid[0]) $display("engine_tb: FRAME_END cause %0d", end_word[23:20]);
        check(code_errors == 0, "every record codeword is clean");
        if (expect_valid != 0) begin
            check(edges_outside == 0, "edges only between FRAME_START and FRAME_END");
            check(end_word[63:32] == 32'(expect_edges), "FRAME_END edge count");
            mismatches = 0;
            first_bad  = -1;
            foreach (received[i])
                if (i >= expect_edges || received[i] != expected[i]) begin
                    if (first_bad < 0) first_bad = i;
                    mismatches++;
                end
            if (first_bad >= 0)
                $display("first difference at edge %0d: got %020h expected %020h", first_bad,
                         received[first_bad], first_bad < expect_edges ? expected[first_bad] : 80'd0);
            check(received.size() == expect_edges && mismatches == 0, "every edge matches the model in order");
        end else begin
            check(end_word[23:20] == 4'd7, "abort cause 7 for a list error");
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "engine_tb failed");
        $finish;
    end

endmodule
