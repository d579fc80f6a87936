// Full-length rate testbench of the stroke engine

module tb_rate;
    import link_code::*;

    // Registers
    localparam logic [15:0] REG_CONTROL          = 16'h0001;
    localparam logic [15:0] REG_FRAME_NUMBER     = 16'h0002;
    localparam logic [15:0] REG_STATUS           = 16'h0003;
    localparam logic [15:0] REG_FRAME_TIME_LIMIT = 16'h0005;
    localparam logic [15:0] REG_COUNTERS         = 16'h0010;
    localparam logic [15:0] REG_STYLES           = 16'h1000;

    localparam int LISTS_POISONED   = 3;
    localparam int CORRECTED_ERRORS = 5;
    localparam int UNCORRECTABLE    = 6;
    localparam int LINK_LOSSES      = 7;
    localparam int CRC_ERRORS       = 8;
    localparam int SEQUENCE_GAPS    = 9;
    localparam int LAST_FRAME_EDGES = 11;
    localparam int COUNTERS         = 12;

    localparam int STATUS_DONE       = 0;
    localparam int STATUS_LAST_VALID = 1;
    localparam int STATUS_INPUT_UP   = 5;
    localparam int STATUS_LIBRARY    = 7;

    // Targets and figures (ns)
    localparam real FILL_TIME    = 1048576 * 10.0;
    localparam real TARGET_RATE  = 24.0e6;
    localparam real LATENCY_MAX  = 14.0e6;
    localparam real LIST_RATE    = 108.0e6;
    localparam real COLUMN_RATE  = 40.0e6;

    // Board oscillators, as in the top-level testbench
    real sys_ppm = 120.0, tx_ppm = -230.0, rx_ppm = 310.0;
    real wander_ppm = 40.0, wander_period = 3.0e6;

    logic sys_refclk = 1'b0, tx_refclk = 1'b0;

    function automatic real offset_ppm(input real base, input real phase);
        return base + wander_ppm * $sin(6.283185307179586 * $realtime / wander_period + phase);
    endfunction

    initial begin : sys_oscillator
        realtime edge_time;
        edge_time = 0.0;
        forever begin
            edge_time += 20.0 / (1.0 + offset_ppm(sys_ppm, 0.0) * 1.0e-6);
            #(edge_time - $realtime);
            sys_refclk = !sys_refclk;
        end
    end

    initial begin : tx_oscillator
        realtime edge_time;
        edge_time = 7.0;
        forever begin
            edge_time += 20.0 / (1.0 + offset_ppm(tx_ppm, 2.0) * 1.0e-6);
            #(edge_time - $realtime);
            tx_refclk = !tx_refclk;
        end
    end

    // Device and board
    logic        rx_clk, tx_clk;
    logic [7:0]  rx_data, tx_data;
    wire  [71:0] sram_dq;
    logic [19:0] sram_a;
    logic        sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n;
    logic        qspi_sck, qspi_cs_n;
    wire  [3:0]  qspi_io;
    logic        reset_n = 1'b0;
    logic        output_invalid;
    logic [3:0]  status;

    pullup (qspi_io[0]);
    pullup (qspi_io[1]);
    pullup (qspi_io[2]);
    pullup (qspi_io[3]);

    sarria_top dut (
        .rx_clk, .rx_data,
        .tx_clk, .tx_data, .tx_refclk,
        .sys_refclk,
        .sram_dq, .sram_a, .sram_clk, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_ld_n,
        .qspi_sck, .qspi_cs_n, .qspi_io,
        .reset_n, .output_invalid, .status
    );

    link_sender sender (.rx_clk, .rx_data);

    link_receiver receiver (.tx_clk, .tx_data);

    sram_device sram (
        .clk(sram_clk), .a(sram_a), .ce_n(sram_ce_n), .we_n(sram_we_n), .oe_n(sram_oe_n),
        .adv_ld_n(sram_adv_ld_n), .dq(sram_dq)
    );

    register_host host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

    edge_checker comparison ();

    // Checks
    bit    run_ok = 1'b1;
    string run_why = "";

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            $display("%t   check failed: %s", $realtime, what);
            if (run_ok) run_why = what;
            run_ok = 1'b0;
        end
    endtask

    task automatic wait_until(input realtime when);
        if (when > $realtime) #(when - $realtime);
    endtask

    function automatic logic [31:0] bit_mask(input int position);
        return 32'h1 << position;
    endfunction

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input realtime timeout,
                               output bit ok, output logic [31:0] last);
        realtime deadline;
        deadline = $realtime + timeout;
        ok = 1'b0;
        forever begin
            host.read(REG_STATUS, last);
            if ((last & mask) == (value & mask)) begin
                ok = 1'b1;
                return;
            end
            if ($realtime >= deadline) return;
            #3000;
        end
    endtask

    task automatic read_counters(output logic [31:0] values[COUNTERS]);
        host.read_burst(REG_COUNTERS, COUNTERS);
        for (int i = 0; i < COUNTERS; i++) values[i] = host.burst[i];
    endtask

    // Case files
    logic [63:0] list_body[$], glyph_body[$];
    logic [63:0] style_table[256];

    task automatic read_words(input string path, ref logic [63:0] words[$], output bit ok);
        int          handle;
        string       line;
        logic [63:0] value;
        words.delete();
        ok = 1'b0;
        handle = $fopen(path, "r");
        if (handle == 0) return;
        while ($fgets(line, handle) > 0) begin
            if (line.len() < 16) continue;
            if ($sscanf(line, "%h", value) != 1) begin
                $fclose(handle);
                return;
            end
            words.push_back(value);
        end
        $fclose(handle);
        ok = words.size() > 0;
    endtask

    task automatic read_glyphs(input string path, output bit ok);
        int          handle, address, highest;
        string       line;
        logic [63:0] value;
        logic [63:0] sparse[int];
        ok = 1'b0;
        glyph_body.delete();
        handle = $fopen(path, "r");
        if (handle == 0) return;
        highest = -1;
        while ($fgets(line, handle) > 0) begin
            if (line.len() < 20) continue;
            if ($sscanf(line, "%h %h", address, value) != 2) begin
                $fclose(handle);
                return;
            end
            sparse[address] = value;
            if (address > highest) highest = address;
        end
        $fclose(handle);
        for (int i = 0; i <= highest; i++) glyph_body.push_back(sparse.exists(i) ? sparse[i] : 64'h0);
        ok = highest >= 0;
    endtask

    // Clear the shadow table, then write every nonzero style word in bursts
    task automatic write_styles();
        int word, first;
        host.write(REG_CONTROL, 32'h4);
        word = 0;
        while (word < 256) begin
            if (style_table[word] == 64'h0) begin
                word++;
                continue;
            end
            first = word;
            host.burst.delete();
            while (word < 256 && style_table[word] != 64'h0) begin
                host.burst.push_back(style_table[word][31:0]);
                host.burst.push_back(style_table[word][63:32]);
                word++;
            end
            host.write_burst(REG_STYLES + 16'(2 * first));
        end
    endtask

    // Paced list on the input link: 256-word packets, each followed by idles so that the words arrive at
    // LIST_RATE on the fastest rx_clk of the board model
    real columns_per_word, pace_debt = 0.0;

    task automatic queue_list(input logic [15:0] frame, ref logic [63:0] body[$], input bit trailing_fill);
        int offset, count, fill;
        sender.words.delete();
        sender.words.push_back({8'h4C, 20'h0, 20'(body.size()), frame});
        foreach (body[i]) sender.words.push_back(body[i]);
        offset = 0;
        while (offset < sender.words.size()) begin
            count = sender.words.size() - offset;
            if (count > 256) count = 256;
            sender.send_packet(offset == 0 ? PACKET_LIST_START : PACKET_LIST_DATA, offset, count, 32'h0, 1'b0);
            offset += count;
            pace_debt += columns_per_word * count - (count + 4);
            fill = int'($floor(pace_debt));
            if (fill < 0) fill = 0;
            if (offset < sender.words.size() || trailing_fill) begin
                sender.push_fill(fill);
                pace_debt -= fill;
            end
        end
    endtask

    // Next list: the case's own body repeated until it lasts as long as the latency bound
    logic [63:0] next_body[$];

    function automatic void make_next_body(input int target);
        next_body.delete();
        do
            foreach (list_body[i]) next_body.push_back(list_body[i]);
        while (next_body.size() + list_body.size() <= target);
    endfunction

    // Engine and SRAM activity while the frame is active
    int     lanes;
    longint cycles = 0, record_stall = 0, record_sent = 0, merge_empty = 0;
    longint fetch_empty = 0, dispatch_blocked = 0, read_waiting = 0, lanes_all_busy = 0;
    longint flatten_blocked = 0, stroke_blocked = 0, tail_held = 0, buffer_full = 0, lane_edges = 0;
    longint dash_waiting = 0, head_waiting = 0;
    longint sram_cycles = 0, sram_writes = 0, sram_reads = 0, sram_scrubs = 0, rx_held = 0;
    longint lane_pieces[8], lane_edge_count[8];
    bit     probing = 1'b0;

    initial foreach (lane_pieces[l]) begin
        lane_pieces[l]     = 0;
        lane_edge_count[l] = 0;
    end

    always @(posedge dut.clk_engine)
        if (probing && dut.frame_active) begin
            cycles++;
            if (dut.tx_rec_valid && !dut.tx_rec_ready) record_stall++;
            if (dut.tx_rec_valid && dut.tx_rec_ready) record_sent++;
            if (!dut.engine.edge_valid) merge_empty++;
            if (!dut.engine.edge_valid && |(dut.engine.buf_valid & ~dut.engine.buf_ready)) head_waiting++;
            if (!dut.engine.ev_valid) fetch_empty++;
            if (dut.engine.ev_valid && !dut.engine.ev_ready) dispatch_blocked++;
            if (dut.rd_req_valid && !dut.rd_req_ready) read_waiting++;
            if (&(dut.engine.piece_valid | ~dut.engine.piece_ready)) lanes_all_busy++;
            flatten_blocked += $countones(dut.engine.piece_valid & ~dut.engine.piece_ready);
            stroke_blocked  += $countones(dut.engine.chord_valid & ~dut.engine.stroke_ready & ~dut.engine.tail_hold);
            tail_held       += $countones(dut.engine.chord_valid & dut.engine.tail_hold);
            buffer_full     += $countones(dut.engine.buf_valid & ~dut.engine.buf_ready);
            lane_edges      += $countones(dut.engine.buf_valid & dut.engine.buf_ready);
            dash_waiting    += $countones(dut.engine.dash_req_valid & ~dut.engine.dash_start_valid);
            for (int l = 0; l < $bits(dut.engine.piece_valid) && l < 8; l++) begin
                if (dut.engine.piece_valid[l] && dut.engine.piece_ready[l]) lane_pieces[l]++;
                if (dut.engine.buf_valid[l] && dut.engine.buf_ready[l]) lane_edge_count[l]++;
            end
        end

    always @(posedge dut.clk_sram)
        if (probing && dut.frame_active) begin
            sram_cycles++;
            if (dut.sram.do_write) sram_writes++;
            if (dut.sram.do_read) sram_reads++;
            if (dut.sram.do_scrub) sram_scrubs++;
            if (dut.rx_word_valid && !dut.rx_word_ready) rx_held++;
        end

    function automatic string percent(input longint count, input longint total);
        return $sformatf("%.1f%%", total > 0 ? 100.0 * count / total : 0.0);
    endfunction

    function automatic string list_counts(input longint counts[8], input int count);
        string text;
        text = "";
        for (int l = 0; l < count && l < 8; l++) text = {text, l > 0 ? " " : "", $sformatf("%0d", counts[l])};
        return text;
    endfunction

    // Receive one frame from the output link and compare every edge with the model
    int      received = 0, mismatches = 0, window_edges = 0;
    realtime frame_start_time = -1.0, first_edge_time = -1.0, last_edge_time = -1.0, frame_end_time = -1.0;
    logic [63:0] end_word = '0;
    bit      frame_started = 1'b0, frame_ended = 1'b0;
    longint  packets_at_start = 0, packets_at_end = 0;

    task automatic take_frame(input logic [15:0] frame, input realtime deadline);
        item_t       item;
        logic [79:0] value;
        realtime     stamp;
        forever begin
            while (receiver.items.size() == 0) begin
                if ($realtime >= deadline) return;
                #100;
            end
            item  = receiver.items.pop_front();
            value = item[143:64];
            stamp = real'(item[63:0]) / 1000.0;
            case (item[146:144])
                ITEM_FRAME_START: begin
                    check(!frame_started, "second FRAME_START inside the frame");
                    check(value[15:0] == frame,
                          $sformatf("FRAME_START of frame %0d, expected %0d", value[15:0], frame));
                    frame_started    = 1'b1;
                    frame_start_time = stamp;
                    packets_at_start = sender.packets_started;
                end
                ITEM_EDGE: begin
                    check(frame_started, "edge outside a frame");
                    if (received >= comparison.expected.size() || value != comparison.expected[received]) begin
                        if (mismatches == 0)
                            check(1'b0, received >= comparison.expected.size() ?
                                  $sformatf("edge %0d beyond the %0d expected", received,
                                            comparison.expected.size()) :
                                  $sformatf("edge %0d is %h, expected %h", received, value,
                                            comparison.expected[received]));
                        mismatches++;
                    end
                    if (received == 0) first_edge_time = stamp;
                    last_edge_time = stamp;
                    received++;
                    window_edges++;
                end
                ITEM_FRAME_END: begin
                    frame_ended    = 1'b1;
                    frame_end_time = stamp;
                    packets_at_end = sender.packets_started;
                    end_word       = value[63:0];
                    return;
                end
                ITEM_LINK_DOWN: check(1'b0, "output link lost inside the frame");
                default: ;
            endcase
        end
    endtask

    // Report the edges of every millisecond while the frame runs
    initial forever begin
        #1.0e6;
        if (frame_started && !frame_ended) begin
            $display("%t   %0d edges so far, %.1f M edges/s in the last ms, %0d SRAM writes", $realtime,
                     received, window_edges / 1.0e3, sram_writes);
            $fflush();
        end
        window_edges = 0;
    end

    // Plan of the run
    string name = "rate", list_path = "", styles_path = "", glyphs_path = "-", expected_path = "";
    int    frame = 1, next_words;
    real   limit_ms = 80.0;

    initial begin : run
        bit          ok, any_glyph;
        string       why;
        logic [31:0] value, counts_before[COUNTERS], counts_after[COUNTERS];
        logic [63:0] words[$];
        realtime     list_start, list_complete, latency, frame_time;
        real         rate, list_rate, link_rate;
        $timeformat(-6, 3, " us", 13);
        void'($value$plusargs("name=%s", name));
        void'($value$plusargs("list=%s", list_path));
        void'($value$plusargs("styles=%s", styles_path));
        void'($value$plusargs("glyphs=%s", glyphs_path));
        void'($value$plusargs("expected=%s", expected_path));
        void'($value$plusargs("frame=%d", frame));
        void'($value$plusargs("limit_ms=%f", limit_ms));

        // Board model settings of the top-level testbench
        sender.paused           = 1'b1;
        sender.base_ppm         = rx_ppm;
        sender.wander_ppm       = wander_ppm;
        sender.wander_period_ns = wander_period;
        receiver.status_scale   = 1.0 + (tx_ppm < 0.0 ? -tx_ppm : 0.0) * 1.0e-6 + wander_ppm * 1.0e-6;
        host.launch_min = 40.0 / (1.0 + (sys_ppm + wander_ppm) * 1.0e-6);
        host.launch_max = 60.0 * (1.0 + (sys_ppm < wander_ppm ? wander_ppm - sys_ppm : 0.0) * 1.0e-6);
        columns_per_word = COLUMN_RATE * (1.0 + (rx_ppm + wander_ppm) * 1.0e-6) * 8.0 / LIST_RATE;

        // Read the case
        read_words(list_path, list_body, ok);
        check(ok, {"cannot read the list ", list_path});
        read_words(styles_path, words, ok);
        check(ok && words.size() == 256, {"cannot read 256 style words from ", styles_path});
        foreach (style_table[i]) style_table[i] = i < words.size() ? words[i] : 64'h0;
        if (glyphs_path != "-") begin
            read_glyphs(glyphs_path, ok);
            check(ok, {"cannot read the glyph library ", glyphs_path});
        end
        comparison.load(expected_path, ok, why);
        check(ok, why);
        check(comparison.expected_valid, "the model does not expect a valid frame");
        next_words = int'(LATENCY_MAX * 1.0e-9 * LIST_RATE / 8.0);
        make_next_body(next_words);
        $display("case %s: %0d list words, %0d expected edges, next list of %0d words, %.3f columns per list word",
                 name, list_body.size(), comparison.expected.size(), next_body.size(), columns_per_word);
        if (!run_ok) finish();

        // Device reset and the SRAM fill, with the input link clock started shortly before the fill ends
        #2000;
        reset_n = 1'b1;
        $display("%t reset released, waiting for the SRAM fill", $realtime);
        $fflush();
        wait_until(2000.0 + FILL_TIME - 200000.0);
        sender.paused = 1'b0;
        -> sender.resumed;
        wait_until(2000.0 + FILL_TIME * (1.0 + 1.0e-3) + 20000.0);
        wait_status(bit_mask(STATUS_INPUT_UP), bit_mask(STATUS_INPUT_UP), 200000.0, ok, value);
        check(ok, $sformatf("input link not up after the SRAM fill, STATUS %h", value));
        $display("%t SRAM fill over, input link up", $realtime);
        $fflush();

        // Glyph library
        any_glyph = 1'b0;
        foreach (list_body[i]) if (list_body[i][63:60] == 4'h8) any_glyph = 1'b1;
        if (glyph_body.size() > 0) begin
            sender.body = glyph_body;
            sender.send_glyphs(0);
            sender.wait_sent();
            wait_status(bit_mask(STATUS_LIBRARY), bit_mask(STATUS_LIBRARY), 300000.0, ok, value);
            check(ok, $sformatf("glyph library not valid after its load, STATUS %h", value));
            $display("%t glyph library of %0d words loaded", $realtime, glyph_body.size());
        end else
            check(!any_glyph, "the list calls glyphs but the case has no library");

        // Styles, a frame time limit that lets a slow frame finish, and RUN
        write_styles();
        host.write(REG_FRAME_TIME_LIMIT, 32'd8000);
        host.write(REG_FRAME_NUMBER, 32'(frame));
        host.write(REG_CONTROL, 32'h1);
        read_counters(counts_before);
        comparison.discard();
        if (!run_ok) finish();

        // The list at the paced rate, then the next one straight behind it
        probing    = 1'b1;
        list_start = $realtime;
        queue_list(16'(frame), list_body, 1'b0);
        sender.wait_sent();
        list_complete = $realtime;
        $display("%t list of frame %0d complete at the pins after %.1f us", $realtime, frame,
                 (list_complete - list_start) / 1000.0);
        $fflush();
        queue_list(16'(frame + 1), next_body, 1'b1);

        // The frame, edge by edge
        take_frame(16'(frame), limit_ms * 1.0e6);
        probing = 1'b0;
        check(frame_started, "no FRAME_START");
        check(frame_ended, $sformatf("no FRAME_END after %0d edges", received));
        if (frame_ended) begin
            check(end_word[16] && end_word[23:20] == 0,
                  $sformatf("frame ended invalid, cause %0d, after %0d edges", end_word[23:20], received));
            check(end_word[15:0] == 16'(frame), $sformatf("FRAME_END of frame %0d", end_word[15:0]));
            check(end_word[63:32] == received, $sformatf("FRAME_END counts %0d edges, %0d received",
                                                         end_word[63:32], received));
        end
        check(received == comparison.expected.size(),
              $sformatf("%0d edges received, %0d expected", received, comparison.expected.size()));
        check(mismatches == 0, $sformatf("%0d edges differ from the model", mismatches));

        // Register view of the frame and of the link while the next list was arriving
        wait_status(bit_mask(STATUS_DONE), bit_mask(STATUS_DONE), 100000.0, ok, value);
        check(ok && value[STATUS_LAST_VALID], $sformatf("DONE or last frame valid not set, STATUS %h", value));
        read_counters(counts_after);
        check(counts_after[LAST_FRAME_EDGES] == received,
              $sformatf("LAST_FRAME_EDGES %0d, %0d edges received", counts_after[LAST_FRAME_EDGES], received));
        foreach (counts_after[i])
            if (i inside {LISTS_POISONED, CORRECTED_ERRORS, UNCORRECTABLE, LINK_LOSSES, CRC_ERRORS, SEQUENCE_GAPS})
                check(counts_after[i] == counts_before[i], $sformatf("counter %0d went from %0d to %0d", i,
                                                                     counts_before[i], counts_after[i]));
        check(receiver.errors == 0,
              $sformatf("%0d output link errors, last: %s", receiver.errors, receiver.last_error));
        check(receiver.eye_violations == 0, $sformatf("%0d output link eye violations", receiver.eye_violations));
        check(sram.violations == 0, $sformatf("%0d SRAM timing violations", sram.violations));
        check(host.timing_errors == 0 && host.drive_errors == 0, "QSPI read timing or drive errors");
        check(sram_scrubs > 0, "no SRAM scrub read while the frame was active");
        check(sram_writes > 0, "no list word written while the frame was active");

        // Figures
        latency    = last_edge_time - list_complete;
        frame_time = last_edge_time - frame_start_time;
        rate       = frame_time > 0.0 ? received / (frame_time * 1.0e-9) : 0.0;
        list_rate  = sram_cycles > 0 ? sram_writes * 8.0 / (sram_cycles * 10.0e-9) : 0.0;
        link_rate  = frame_end_time > frame_start_time ? (packets_at_end - packets_at_start) * 256 * 8.0 /
                     ((frame_end_time - frame_start_time) * 1.0e-9) : 0.0;
        $display("%t activity in %0d engine cycles of the frame: records %s sent, %s held by the output link;",
                 $realtime, cycles, percent(record_sent, cycles), percent(record_stall, cycles));
        $display("%t   merge empty %s, of which with a lane buffer full %s; %s", $realtime,
                 percent(merge_empty, cycles), percent(head_waiting, cycles),
                 $sformatf("fetch empty %s, dispatch blocked %s, SRAM read request waiting %s;",
                           percent(fetch_empty, cycles), percent(dispatch_blocked, cycles),
                           percent(read_waiting, cycles)));
        lanes = $bits(dut.engine.piece_valid);
        $display("%t   every lane busy %s; per lane: piece waiting %s, chord waiting %s, tail held %s, %s", $realtime,
                 percent(lanes_all_busy, cycles), percent(flatten_blocked, cycles * lanes),
                 percent(stroke_blocked, cycles * lanes), percent(tail_held, cycles * lanes),
                 $sformatf("lane buffer full %s, edges %s", percent(buffer_full, cycles * lanes),
                           percent(lane_edges, cycles * lanes)));
        $display("%t   per lane: waiting for the dash start %s; pieces %s; lane buffer writes %s", $realtime,
                 percent(dash_waiting, cycles * lanes), list_counts(lane_pieces, lanes),
                 list_counts(lane_edge_count, lanes));
        $display("%t   input link %0d list packets (%.1f MB/s); SRAM in %0d cycles: %s", $realtime,
                 packets_at_end - packets_at_start, link_rate / 1.0e6, sram_cycles,
                 $sformatf("%0d list writes (%.1f MB/s), %0d reads, %0d scrub reads, link words held %s",
                           sram_writes, list_rate / 1.0e6, sram_reads, sram_scrubs, percent(rx_held, sram_cycles)));
        $display("RESULT %s edges %0d %s %s", name, received,
                 $sformatf("list_complete_us %.3f frame_start_us %.3f first_edge_us %.3f last_edge_us %.3f",
                           list_complete / 1000.0, frame_start_time / 1000.0, first_edge_time / 1000.0,
                           last_edge_time / 1000.0),
                 $sformatf("frame_end_us %.3f rate_meps %.2f latency_ms %.4f link_mbps %.1f list_mbps %.1f scrubs %0d",
                           frame_end_time / 1000.0, rate / 1.0e6, latency / 1.0e6, link_rate / 1.0e6,
                           list_rate / 1.0e6, sram_scrubs));
        check(list_rate >= 0.9 * LIST_RATE,
              $sformatf("list words written at %.1f MB/s during the frame, under 90%% of %.0f MB/s",
                        list_rate / 1.0e6, LIST_RATE / 1.0e6));
        check(frame_ended && rate >= TARGET_RATE, $sformatf("%.2f M edges/s, below 24 M", rate / 1.0e6));
        check(frame_ended && latency <= LATENCY_MAX, $sformatf("last edge %.3f ms after the list, over %.1f ms",
                                                                latency / 1.0e6, LATENCY_MAX / 1.0e6));
        finish();
    end

    task automatic finish();
        if (run_ok) $display("%t PASS %s", $realtime, name);
        else $display("%t FAIL %s: %s", $realtime, name, run_why);
        $display("%0d passed, %0d failed", run_ok, !run_ok);
        $fflush();
        if (!run_ok) $fatal(1, "rate run failed");
        $finish;
    endtask

    // Give up at the time limit
    initial begin : time_limit
        #1.0;
        void'($value$plusargs("limit_ms=%f", limit_ms));
        #(limit_ms * 1.0e6);
        check(1'b0, $sformatf("simulation time limit of %.1f ms, %0d edges received", limit_ms, received));
        finish();
    end

endmodule
