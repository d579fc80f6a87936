// Top-level testbench of the stroke engine

module tb_top;
    import link_code::*;

    // Registers
    localparam logic [15:0] REG_ID               = 16'h0000;
    localparam logic [15:0] REG_CONTROL          = 16'h0001;
    localparam logic [15:0] REG_FRAME_NUMBER     = 16'h0002;
    localparam logic [15:0] REG_STATUS           = 16'h0003;
    localparam logic [15:0] REG_WATCHDOG_PERIOD  = 16'h0004;
    localparam logic [15:0] REG_FRAME_TIME_LIMIT = 16'h0005;
    localparam logic [15:0] REG_RESET_CONTROL    = 16'h0006;
    localparam logic [15:0] REG_COUNTERS         = 16'h0010;
    localparam logic [15:0] REG_STYLES           = 16'h1000;

    localparam int FRAMES_VALID        = 0;
    localparam int FRAMES_ABORTED      = 1;
    localparam int LISTS_DROPPED       = 2;
    localparam int LISTS_POISONED      = 3;
    localparam int GLYPH_LOADS_REFUSED = 4;
    localparam int CORRECTED_ERRORS    = 5;
    localparam int UNCORRECTABLE       = 6;
    localparam int LINK_LOSSES         = 7;
    localparam int CRC_ERRORS          = 8;
    localparam int SEQUENCE_GAPS       = 9;
    localparam int WATCHDOG_EXPIRIES   = 10;
    localparam int LAST_FRAME_EDGES    = 11;
    localparam int COUNTERS            = 12;

    localparam int STATUS_DONE         = 0;
    localparam int STATUS_LAST_VALID   = 1;
    localparam int STATUS_REFUSED      = 2;
    localparam int STATUS_ACTIVE       = 3;
    localparam int STATUS_OUTPUT_VALID = 4;
    localparam int STATUS_INPUT_UP     = 5;
    localparam int STATUS_LIST_WAITING = 6;
    localparam int STATUS_LIBRARY      = 7;
    localparam int STATUS_COPYING      = 8;
    localparam int STATUS_UNCORRECTED  = 9;

    localparam logic [31:0] ENGINE_ID = 32'h53564731;

    // Figures the checks derive from the documents (ns)
    localparam real FILL_TIME          = 1048576 * 10.0;
    localparam real RESET_END          = 440.0;
    localparam real LOSS_TO_INVALID    = 256 * 1000.0 / 75.0 + 1000.0 + 8500.0;
    localparam real FRAME_TIMEOUT      = 600000.0;
    localparam real LONG_FRAME_TIMEOUT = 3.0e6;
    localparam real PLL_LOSS_TO_PIN    = 500.0;
    localparam real PLL_RESTART        = 3000.0;
    localparam real STATUS_INTERVAL    = 8500.0 * (1.0 + 270.0e-6);

    // Register reset values and the settings the timer tests use (units of 10 us)
    localparam int WATCHDOG_RESET   = 2000;
    localparam int LIMIT_RESET      = 1400;
    localparam int WATCHDOG_TEST    = 10;
    localparam int LIMIT_TEST       = 5;

    // Board oscillators: a fixed offset and a slow wander each
    real sys_ppm = 120.0, tx_ppm = -230.0, rx_ppm = 310.0;
    real wander_ppm = 40.0, wander_period = 3.0e6;

    logic sys_refclk = 1'b0, tx_refclk = 1'b0;

    // A stopped oscillator holds its output low and restarts with a whole pulse
    bit sys_stopped = 1'b0, tx_stopped = 1'b0;

    function automatic real offset_ppm(input real base, input real phase);
        return base + wander_ppm * $sin(6.283185307179586 * $realtime / wander_period + phase);
    endfunction

    initial begin : sys_oscillator
        realtime edge_time;
        bit      phase;
        edge_time = 0.0;
        phase     = 1'b0;
        forever begin
            edge_time += 20.0 / (1.0 + offset_ppm(sys_ppm, 0.0) * 1.0e-6);
            #(edge_time - $realtime);
            phase = !phase;
            if (!phase) sys_refclk = 1'b0;
            else if (!sys_stopped) sys_refclk = 1'b1;
        end
    end

    initial begin : tx_oscillator
        realtime edge_time;
        bit      phase;
        edge_time = 7.0;
        phase     = 1'b0;
        forever begin
            edge_time += 20.0 / (1.0 + offset_ppm(tx_ppm, 2.0) * 1.0e-6);
            #(edge_time - $realtime);
            phase = !phase;
            if (!phase) tx_refclk = 1'b0;
            else if (!tx_stopped) tx_refclk = 1'b1;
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

    // Test bookkeeping
    int      passed = 0, failed = 0;
    string   test_name = "";
    bit      test_running = 1'b0;
    bit      test_ok = 1'b1;
    string   test_why = "";
    realtime test_start = 0.0;
    longint  mark_receiver, mark_sram, mark_timing, mark_drive, mark_eye;
    bit      timers_changed = 1'b0;

    task automatic begin_test(input string name);
        test_name     = name;
        test_running  = 1'b1;
        test_ok       = 1'b1;
        test_why      = "";
        test_start    = $realtime;
        mark_receiver = receiver.errors;
        mark_sram     = sram.violations;
        mark_timing   = host.timing_errors;
        mark_drive    = host.drive_errors;
        mark_eye      = receiver.eye_violations;
        $display("%t test %s", $realtime, name);
        $fflush();
        if (name != "startup") settle();
    endtask

    // Start every test from an idle engine, nothing armed and no stale output
    task automatic settle();
        logic [31:0] value;
        bit          ok;
        reg_read(REG_CONTROL, value);
        if (value[0]) reg_write(REG_CONTROL, 32'h2);
        wait_status(bit_mask(STATUS_ACTIVE), 32'h0, LONG_FRAME_TIMEOUT, ok, value);
        check(ok, $sformatf("engine still busy before the test, STATUS %h", value));
        #2000;
        comparison.discard();
        reg_write(REG_STATUS, bit_mask(STATUS_DONE) | bit_mask(STATUS_REFUSED) | bit_mask(STATUS_UNCORRECTED));
        if (timers_changed) begin
            reg_write(REG_WATCHDOG_PERIOD, WATCHDOG_RESET);
            reg_write(REG_FRAME_TIME_LIMIT, LIMIT_RESET);
            timers_changed = 1'b0;
        end
    endtask

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            $display("%t   check failed: %s", $realtime, what);
            if (test_ok) test_why = what;
            test_ok = 1'b0;
        end
    endtask

    task automatic end_test();
        check(receiver.errors == mark_receiver,
              $sformatf("%0d output link errors, last: %s", receiver.errors - mark_receiver, receiver.last_error));
        check(receiver.eye_violations == mark_eye,
              $sformatf("%0d output link eye violations", receiver.eye_violations - mark_eye));
        check(sram.violations == mark_sram, $sformatf("%0d SRAM timing violations", sram.violations - mark_sram));
        check(host.timing_errors == mark_timing,
              $sformatf("%0d QSPI read timing errors", host.timing_errors - mark_timing));
        check(host.drive_errors == mark_drive,
              $sformatf("%0d QSPI lines driven outside a read", host.drive_errors - mark_drive));
        if (test_ok) begin
            passed++;
            $display("%t PASS %s (%.1f us)", $realtime, test_name, ($realtime - test_start) / 1000.0);
        end else begin
            failed++;
            $display("%t FAIL %s: %s", $realtime, test_name, test_why);
        end
        $fflush();
        receiver.tolerate = 1'b0;
        test_running      = 1'b0;
    endtask

    // Register access
    task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
        host.write(address, value);
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
        host.read(address, value);
    endtask

    function automatic logic [31:0] bit_mask(input int position);
        return 32'h1 << position;
    endfunction

    task automatic read_counters(output logic [31:0] values[COUNTERS]);
        host.read_burst(REG_COUNTERS, COUNTERS);
        for (int i = 0; i < COUNTERS; i++) values[i] = host.burst[i];
    endtask

    string counter_names[COUNTERS] = '{
        "FRAMES_VALID", "FRAMES_ABORTED", "LISTS_DROPPED", "LISTS_POISONED", "GLYPH_LOADS_REFUSED",
        "CORRECTED_ERRORS", "UNCORRECTABLE_ERRORS", "LINK_LOSSES", "CRC_ERRORS", "SEQUENCE_GAPS",
        "WATCHDOG_EXPIRIES", "LAST_FRAME_EDGES"
    };

    // Event counters only count up between clears, so a reset that keeps them leaves none lower
    task automatic check_counters_kept(input logic [31:0] earlier[COUNTERS], input logic [31:0] later[COUNTERS],
                                       input string reset_name);
        for (int i = 0; i < LAST_FRAME_EDGES; i++)
            check(later[i] >= earlier[i], $sformatf("%s went from %0d to %0d over the %s reset", counter_names[i],
                                                   earlier[i], later[i], reset_name));
    endtask

    task automatic check_counters_zero(input logic [31:0] values[COUNTERS], input string event_name);
        for (int i = 0; i < LAST_FRAME_EDGES; i++)
            check(values[i] == 0, $sformatf("%s reads %0d after the %s", counter_names[i], values[i], event_name));
    endtask

    // Poll STATUS until the masked bits match, one read every few microseconds
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input realtime timeout,
                               output bit ok, output logic [31:0] last);
        realtime deadline;
        deadline = $realtime + timeout;
        ok = 1'b0;
        forever begin
            reg_read(REG_STATUS, last);
            if ((last & mask) == (value & mask)) begin
                ok = 1'b1;
                return;
            end
            if ($realtime >= deadline) return;
            #3000;
        end
    endtask

    task automatic wait_receiver_frame_start(input longint starts, input realtime timeout, output bit ok);
        realtime deadline;
        deadline = $realtime + timeout;
        while (receiver.frame_starts == starts && $realtime < deadline) #100;
        ok = receiver.frame_starts != starts;
    endtask

    task automatic wait_status_column(output bit valid);
        longint seen;
        realtime deadline;
        seen     = receiver.status_columns;
        deadline = $realtime + 20000.0;
        while (receiver.status_columns == seen && $realtime < deadline) #100;
        check(receiver.status_columns != seen, "no status column for 20 us");
        valid = receiver.status_valid;
    endtask

    // Cases
    string case_name[$], case_size[$], case_list[$], case_styles[$], case_glyphs[$];
    string case_expected[$], case_reference[$];
    int    case_frame[$];
    bit    case_stall[$], case_error[$];

    logic [63:0] list_body[$];
    logic [63:0] style_table[256];
    logic [63:0] glyph_body[$];
    logic [63:0] library_body[$];
    bit          has_glyphs = 1'b0, library_loaded = 1'b0;
    realtime     reset_release = 0.0;
    realtime     fill_end = FILL_TIME;

    task automatic read_manifest(input string path, output bit ok);
        int    handle, frame, stall, list_error, fields;
        string name, size, list_path, styles_path, glyphs_path, expected_path, reference_path;
        ok = 1'b0;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("cannot open the case manifest %s", path);
            return;
        end
        forever begin
            fields = $fscanf(handle, "%s %d %s %s %s %s %s %s %d %d\n", name, frame, size, list_path, styles_path,
                             glyphs_path, expected_path, reference_path, stall, list_error);
            if (fields != 10) break;
            case_name.push_back(name);
            case_frame.push_back(frame);
            case_size.push_back(size);
            case_list.push_back(list_path);
            case_styles.push_back(styles_path);
            case_glyphs.push_back(glyphs_path);
            case_expected.push_back(expected_path);
            case_reference.push_back(reference_path);
            case_stall.push_back(stall != 0);
            case_error.push_back(list_error != 0);
        end
        $fclose(handle);
        ok = case_name.size() > 0;
    endtask

    function automatic int find_case(input string name);
        foreach (case_name[i])
            if (case_name[i] == name) return i;
        return -1;
    endfunction

    task automatic read_hex_words(input string path, ref logic [63:0] words[$], output bit ok);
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
        ok = 1'b1;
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

    int loaded_case = -1;

    task automatic load_case(input int index, output bit ok);
        logic [63:0] words[$];
        bit          good;
        string       why;
        ok = 1'b0;
        if (index < 0) return;
        read_hex_words(case_list[index], list_body, good);
        check(good, {"cannot read ", case_list[index]});
        if (!good) return;
        read_hex_words(case_styles[index], words, good);
        check(good && words.size() == 256, {"cannot read 256 style words from ", case_styles[index]});
        if (!good || words.size() != 256) return;
        foreach (style_table[i]) style_table[i] = words[i];
        has_glyphs = case_glyphs[index] != "-";
        if (has_glyphs) begin
            read_glyphs(case_glyphs[index], good);
            check(good, {"cannot read ", case_glyphs[index]});
            if (!good) return;
        end
        comparison.load(case_expected[index], good, why);
        check(good, why);
        loaded_case = index;
        ok = good;
    endtask

    function automatic bit uses_glyph_calls();
        foreach (list_body[i])
            if (list_body[i][63:60] == 4'h8) return 1;
        return 0;
    endfunction

    // Shadow styles: clear, then write every nonzero word in bursts
    task automatic write_styles();
        int word, first;
        reg_write(REG_CONTROL, 32'h4);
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

    task automatic disarm();
        logic [31:0] value;
        reg_read(REG_CONTROL, value);
        if (value[0]) reg_write(REG_CONTROL, 32'h2);
    endtask

    task automatic arm(input int frame);
        reg_write(REG_FRAME_NUMBER, 32'(frame));
        reg_write(REG_CONTROL, 32'h1);
    endtask

    // Glyph library: a complete load, or a poisoned one that leaves it invalid
    task automatic load_library();
        bit          ok;
        logic [31:0] value;
        send_glyphs(glyph_body);
        sender.wait_sent();
        wait_status(bit_mask(STATUS_LIBRARY), bit_mask(STATUS_LIBRARY), 300000.0, ok, value);
        check(ok, $sformatf("glyph library not valid after its load, STATUS %h", value));
        library_loaded = ok;
        library_body   = glyph_body;
    endtask

    task automatic poison_library();
        bit          ok;
        logic [31:0] value;
        logic [63:0] words[$];
        int          saved_min, saved_max;
        for (int i = 0; i < 8; i++) words.push_back(64'h0);
        saved_min = sender.min_payload;
        saved_max = sender.max_payload;
        sender.min_payload    = 4;
        sender.max_payload    = 4;
        sender.corrupt_packet = 1;
        send_glyphs(words);
        sender.min_payload = saved_min;
        sender.max_payload = saved_max;
        sender.wait_sent();
        wait_status(bit_mask(STATUS_LIBRARY), 32'h0, 100000.0, ok, value);
        check(ok, $sformatf("glyph library still valid after a poisoned load, STATUS %h", value));
        library_loaded = 1'b0;
    endtask

    // Load the case's library unless the same words are loaded already
    function automatic bit library_matches();
        if (!library_loaded || library_body.size() != glyph_body.size()) return 0;
        foreach (glyph_body[i])
            if (glyph_body[i] != library_body[i]) return 0;
        return 1;
    endfunction

    task automatic setup_library();
        if (has_glyphs && !library_matches()) load_library();
        else if (!has_glyphs && library_loaded && uses_glyph_calls()) poison_library();
    endtask

    // Load a case's styles, arm it and send its list
    task automatic start_case(input int index, input int frame, input bit send, output bit ok);
        load_case(index, ok);
        if (!ok) return;
        setup_library();
        write_styles();
        arm(frame);
        if (send) send_list(16'(frame), list_body);
    endtask

    task automatic expect_frame(input int frame, input frame_mode_t mode, input int cause,
                                input realtime timeout);
        bit    pass;
        string why;
        comparison.check_frame(16'(frame), mode, cause, timeout, pass, why);
        check(pass, $sformatf("frame %0d: %s", frame, why));
    endtask

    // DONE, last frame valid and abort cause, then clear DONE
    task automatic check_done(input bit valid, input int cause);
        bit          ok;
        logic [31:0] value;
        wait_status(bit_mask(STATUS_DONE), bit_mask(STATUS_DONE), 100000.0, ok, value);
        check(ok, $sformatf("DONE not set, STATUS %h", value));
        check(value[STATUS_LAST_VALID] == valid, $sformatf("STATUS last frame valid %0d", value[STATUS_LAST_VALID]));
        check(value[15:12] == 4'(cause), $sformatf("STATUS abort cause %0d, expected %0d", value[15:12], cause));
        reg_write(REG_STATUS, bit_mask(STATUS_DONE));
        reg_read(REG_STATUS, value);
        check(!value[STATUS_DONE], "DONE not cleared by writing 1");
    endtask

    task automatic check_valid_flag(input bit valid);
        bit seen;
        wait_status_column(seen);
        check(seen == valid, $sformatf("status column valid %0d, expected %0d", seen, valid));
        check(output_invalid == !valid, $sformatf("output_invalid %0d with valid %0d", output_invalid, valid));
    endtask

    // Lists and glyph loads on the input link
    task automatic send_list(input int frame, ref logic [63:0] words[$]);
        sender.body = words;
        sender.send_list(16'(frame));
    endtask

    task automatic send_glyphs(ref logic [63:0] words[$]);
        sender.body = words;
        sender.send_glyphs(0);
    endtask

    // Pacing and stalls of the input link
    task automatic stream_shape(input int min_payload, input int max_payload, input int stall_max);
        sender.min_payload = min_payload;
        sender.max_payload = max_payload;
        sender.stall_max   = stall_max;
    endtask

    // Scenario 1: one case, start to finish
    task automatic run_case(input int index);
        bit                        ok;
        logic [31:0]               counts_before[COUNTERS], counts_after[COUNTERS];
        frame_mode_t mode;
        begin_test(case_name[index]);
        load_case(index, ok);
        if (ok) begin
            setup_library();
            write_styles();
            arm(case_frame[index]);
            read_counters(counts_before);
            sram.start_log();
            if (case_stall[index]) stream_shape(1, 32, 400);
            else stream_shape(1, 256, 16);
            send_list(16'(case_frame[index]), list_body);
            mode = case_error[index] ? FRAME_LIST_ERROR : FRAME_VALID;
            expect_frame(case_frame[index], mode, 7, FRAME_TIMEOUT);
            check_done(!case_error[index], case_error[index] ? 7 : 0);
            if (!case_error[index]) check_valid_flag(1'b1);
            read_counters(counts_after);
            check(counts_after[case_error[index] ? FRAMES_ABORTED : FRAMES_VALID] ==
                  counts_before[case_error[index] ? FRAMES_ABORTED : FRAMES_VALID] + 1,
                  "frame counter did not count the frame");
            check(counts_after[LAST_FRAME_EDGES] == comparison.received,
                  $sformatf("LAST_FRAME_EDGES %0d, %0d edges received", counts_after[LAST_FRAME_EDGES], comparison.received));
            check(counts_after[LISTS_POISONED] == counts_before[LISTS_POISONED] && counts_after[CRC_ERRORS] == counts_before[CRC_ERRORS] &&
                  counts_after[SEQUENCE_GAPS] == counts_before[SEQUENCE_GAPS] && counts_after[LINK_LOSSES] == counts_before[LINK_LOSSES],
                  "an input link error was counted");
        end
        end_test();
    endtask

    // Reset state of the device, partly while the SRAM fill runs
    task automatic startup();
        logic [31:0] value, counters[COUNTERS];
        bit          ok;
        begin_test("startup");
        reg_read(REG_ID, value);
        check(value == ENGINE_ID, $sformatf("ID reads %h", value));
        reg_read(REG_WATCHDOG_PERIOD, value);
        check(value == WATCHDOG_RESET, $sformatf("WATCHDOG_PERIOD resets to %0d", value));
        reg_read(REG_FRAME_TIME_LIMIT, value);
        check(value == LIMIT_RESET, $sformatf("FRAME_TIME_LIMIT resets to %0d", value));
        reg_read(REG_FRAME_NUMBER, value);
        check(value == 0, $sformatf("FRAME_NUMBER resets to %0d", value));
        reg_read(REG_CONTROL, value);
        check(value == 0, $sformatf("CONTROL resets to %h", value));
        reg_read(REG_STYLES + 16'd7, value);
        check(value == 0, $sformatf("shadow style word resets to %h", value));
        reg_read(16'h0100, value);
        check(value == 0, $sformatf("unmapped register reads %h", value));
        check(output_invalid === 1'b1, "output_invalid not set after reset");
        #50000;
        check(receiver.link_up, "output link not aligned 50 us after reset");
        check(receiver.status_columns > 0 && !receiver.status_valid, "no status column showing valid clear");
        check(status === 4'b0000, $sformatf("status pins %b after reset", status));

        // Leave the idle output link unwatched through most of the fill
        fill_end = reset_release + FILL_TIME * (1.0 + 1.0e-3);
        if ($test$plusargs("fast_fill")) shorten_fill();
        receiver.asleep = 1'b1;
        wait_until(fill_end - 200000.0);
        receiver.wake();

        // Nothing is counted before the input link starts
        reg_read(REG_STATUS, value);
        check(!value[STATUS_INPUT_UP], $sformatf("input link up with its clock stopped, STATUS %h", value));
        read_counters(counters);
        for (int i = 0; i < COUNTERS; i++)
            check(counters[i] == 0, $sformatf("%s reads %0d after reset", counter_names[i], counters[i]));
        end_test();
    endtask

    // Skip most of the SRAM fill. The model's words are zeroed as the fill would leave them, and the controller's
    // fill address is moved near the end through the upset hook of its triplicated register, so the last words
    // and the end of the fill still take the controller's own path.
    localparam int FILL_LEFT = 30000;

    task automatic shorten_fill();
        logic [19:0] target, mask;
        for (int address = 0; address < (1 << 20); address++) sram.memory[address] = '0;
        target = 20'((1 << 20) - FILL_LEFT);
        @(posedge dut.clk_sram);
        #0.001;
        mask = (dut.sram.fill_addr + 20'd1) ^ target;
        dut.sram.fill_addr_reg.copy0.upset_mask = mask;
        dut.sram.fill_addr_reg.copy1.upset_mask = mask;
        dut.sram.fill_addr_reg.copy2.upset_mask = mask;
        @(posedge dut.clk_sram);
        #0.001;
        check(dut.sram.fill_addr - target <= 20'd2, $sformatf("SRAM fill address %h after the jump", dut.sram.fill_addr));
        fill_end = $realtime + FILL_LEFT * 10.0 * (1.0 + 1.0e-3);
        $display("%t   SRAM fill shortened, %0d words left", $realtime, FILL_LEFT);
    endtask

    // A list sent before the SRAM fill ends is poisoned and counted; the short one fits the crossing FIFO
    task automatic fill_list(input bit short_list);
        logic [31:0] value, counters[COUNTERS];
        logic [63:0] words[$];
        bit          ok;
        begin_test(short_list ? "fill_list_short" : "fill_list");

        // Start the input link before the fill ends and send the list
        sender.paused = 1'b0;
        -> sender.resumed;
        #100000;
        load_case(find_case("tiny"), ok);
        if (ok) begin
            words = list_body;
            if (short_list) words = words[0:3];
            stream_shape(1, 256, 0);
            send_list(16'd1, words);
        end

        // After the fill the link is up and the early list is not waiting
        wait_until(fill_end + 20000.0);
        wait_status(bit_mask(STATUS_INPUT_UP), bit_mask(STATUS_INPUT_UP), 200000.0, ok, value);
        check(ok, $sformatf("input link not up after the SRAM fill, STATUS %h", value));
        check(status[0] === 1'b1, "status pin 0 (input link up) low");
        check(value[STATUS_UNCORRECTED] == 0, "uncorrectable error flagged after the fill");
        check(value[STATUS_LIST_WAITING] == 0, "a list sent during the SRAM fill was accepted");
        read_counters(counters);
        check(counters[LINK_LOSSES] == 0 && counters[CRC_ERRORS] == 0 && counters[SEQUENCE_GAPS] == 0 &&
              counters[UNCORRECTABLE] == 0, "link, CRC, sequence or uncorrectable errors counted at start-up");
        check(counters[LISTS_POISONED] == 1,
              $sformatf("LISTS_POISONED reads %0d, expected 1 for the list sent during the fill", counters[LISTS_POISONED]));
        check(receiver.link_up && receiver.status_columns > 0, "output link not aligned after the fill");
        end_test();
    endtask

    // Scenario 2: stalls and packet sizes on the input link
    task automatic scenario_stalls();
        string names[3] = '{"many_paths", "long_subpath", "dashes"};
        int    shapes[3][3] = '{'{1, 4, 600}, '{1, 2, 50}, '{200, 256, 1500}};
        bit    ok;
        for (int i = 0; i < 3; i++) begin
            begin_test({"stalls_", names[i]});
            start_case(find_case(names[i]), 2000 + i, 1'b0, ok);
            if (ok) begin
                stream_shape(shapes[i][0], shapes[i][1], shapes[i][2]);
                send_list(16'(2000 + i), list_body);
                expect_frame(2000 + i, FRAME_VALID, 0, FRAME_TIMEOUT);
                check_done(1'b1, 0);
            end
            end_test();
        end
    endtask

    // Scenario 3: a list with a bad CRC or a sequence gap is poisoned and never drawn
    task automatic scenario_list_error(input bit gap);
        bit          ok;
        logic [31:0] counts_before[COUNTERS], counts_after[COUNTERS], value;
        int          frame;
        longint      starts;
        frame = gap ? 2101 : 2100;
        begin_test(gap ? "sequence_gap" : "bad_crc");
        starts = receiver.frame_starts;
        start_case(find_case("many_paths"), frame, 1'b0, ok);
        if (ok) begin
            read_counters(counts_before);
            stream_shape(8, 16, 0);
            if (gap) sender.gap_packet = 3;
            else sender.corrupt_packet = 3;
            send_list(16'(frame), list_body);
            sender.wait_sent();
            #100000;
            check(receiver.frame_starts == starts, "a frame started from a poisoned list");
            reg_read(REG_STATUS, value);
            check(!value[STATUS_LIST_WAITING] && !value[STATUS_ACTIVE],
                  $sformatf("poisoned list is waiting or drawn, STATUS %h", value));
            read_counters(counts_after);
            check(counts_after[LISTS_POISONED] == counts_before[LISTS_POISONED] + 1,
                  $sformatf("LISTS_POISONED went from %0d to %0d", counts_before[LISTS_POISONED], counts_after[LISTS_POISONED]));
            if (gap) check(counts_after[SEQUENCE_GAPS] == counts_before[SEQUENCE_GAPS] + 1, "SEQUENCE_GAPS did not count the gap");
            else check(counts_after[CRC_ERRORS] == counts_before[CRC_ERRORS] + 1, "CRC_ERRORS did not count the packet");

            // The same list sent again renders
            stream_shape(8, 16, 0);
            send_list(16'(frame), list_body);
            expect_frame(frame, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
        end
        end_test();
    endtask

    // Start a long frame and return once its FRAME_START is on the output link
    task automatic start_long_frame(input int frame, output bit ok);
        longint starts;
        starts = receiver.frame_starts;
        start_case(find_case("cockpit"), frame, 1'b1, ok);
        if (!ok) return;
        wait_receiver_frame_start(starts, FRAME_TIMEOUT, ok);
        check(ok, "long frame did not start");
        sender.wait_sent();
    endtask

    // Render a short frame when the valid flag is clear, so that a test can watch it fall
    task automatic ensure_valid_flag();
        bit ok;
        if (receiver.status_valid) return;
        start_case(find_case("joins"), 2299, 1'b1, ok);
        if (!ok) return;
        expect_frame(2299, FRAME_VALID, 0, FRAME_TIMEOUT);
        check_done(1'b1, 0);
        check_valid_flag(1'b1);
    endtask

    // Measure how long the valid flag takes to clear in the status columns after an event
    task automatic wait_valid_clear(input realtime since, input realtime limit, output realtime took);
        while (receiver.status_valid && $realtime < since + limit + 10000.0) #50;
        took = receiver.status_valid || receiver.status_time < since ? -1.0 : receiver.status_time - since;
    endtask

    // Scenario 3: forwarded clock stopped during a frame and in the middle of the next list
    task automatic scenario_clock_stop();
        bit          ok;
        logic [31:0] counts_before[COUNTERS], counts_after[COUNTERS], value;
        realtime     stopped, took;
        int          next;
        longint      first, starts;
        begin_test("clock_stop");
        ensure_valid_flag();
        read_counters(counts_before);
        start_long_frame(2200, ok);
        if (ok) begin
            // Send the next list slowly and stop the clock after two of its packets
            next = find_case("many_paths");
            load_case(next, ok);
            stream_shape(8, 16, 100);
            first = sender.packets_queued;
            send_list(16'd2201, list_body);
            while (sender.packets_started < first + 2) #100;
            check(receiver.status_valid, "valid flag cleared before the loss");
            stopped = $realtime;
            fork
                sender.stop_clock(20000.0);
            join_none
            wait_valid_clear(stopped, LOSS_TO_INVALID, took);
            check(took >= 0.0 && took <= LOSS_TO_INVALID,
                  took < 0.0 ? "no status column with valid clear after the clock stopped" :
                  $sformatf("valid cleared %.0f ns after the clock stopped, limit %.0f", took, LOSS_TO_INVALID));
            check(output_invalid === 1'b1, "output_invalid not set after the loss");

            // The frame on screen is aborted for cause 1
            load_case(find_case("cockpit"), ok);
            expect_frame(2200, FRAME_ABORTED, 1, LONG_FRAME_TIMEOUT);
            #30000;
            wait_status(bit_mask(STATUS_INPUT_UP), bit_mask(STATUS_INPUT_UP), 200000.0, ok, value);
            check(ok, "input link did not come back after the clock restarted");
            sender.wait_sent();

            // The cut list never completes, even when armed
            load_case(next, ok);
            write_styles();
            starts = receiver.frame_starts;
            arm(2201);
            #100000;
            check(receiver.frame_starts == starts, "a frame started from the list cut by the loss");
            read_counters(counts_after);
            check(counts_after[LINK_LOSSES] == counts_before[LINK_LOSSES] + 1,
                  $sformatf("LINK_LOSSES went from %0d to %0d", counts_before[LINK_LOSSES], counts_after[LINK_LOSSES]));
            check(counts_after[LISTS_POISONED] >= counts_before[LISTS_POISONED] + 1, "the cut list was not counted as poisoned");
            check(counts_after[FRAMES_ABORTED] == counts_before[FRAMES_ABORTED] + 1, "the aborted frame was not counted");

            // Recovery without reset: the list sent again renders
            stream_shape(1, 256, 16);
            send_list(16'd2201, list_body);
            expect_frame(2201, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
            check_valid_flag(1'b1);
        end
        end_test();
    endtask

    // Write RESET_CONTROL and return the time by which the reset has ended
    task automatic pulse_reset(input int domain, output realtime reset_end);
        reg_write(REG_RESET_CONTROL, bit_mask(domain));
        reset_end = host.last_rise + RESET_END;
    endtask

    task automatic wait_until(input realtime when);
        if (when > $realtime) #(when - $realtime);
    endtask

    // Scenario 4: resets of one domain in mid-traffic
    task automatic scenario_reset_link_rx();
        bit          ok;
        logic [31:0] counts_before[COUNTERS], counts_after[COUNTERS];
        realtime     reset_end, reset_write;
        int          next;
        longint      first;
        begin_test("reset_link_rx");
        ensure_valid_flag();
        read_counters(counts_before);
        start_long_frame(2300, ok);
        if (ok) begin
            next = find_case("many_paths");
            load_case(next, ok);
            stream_shape(8, 16, 100);
            first = sender.packets_queued;
            send_list(16'd2301, list_body);
            while (sender.packets_started < first + 2) #100;
            pulse_reset(0, reset_end);
            reset_write = host.last_rise;

            // Send 16 /I/ and one /A/, then the list straight after the reset. A lane may pass over nine idles
            // while it hunts and locks on the third comma after the one it finds, so it needs up to 13.
            sender.flush();
            sender.wait_sent();
            wait_until(reset_end);
            sender.push_fill(16);
            sender.push_align();
            stream_shape(1, 256, 0);
            send_list(16'd2301, list_body);

            load_case(find_case("cockpit"), ok);
            expect_frame(2300, FRAME_ABORTED, 1, LONG_FRAME_TIMEOUT);
            load_case(next, ok);
            write_styles();
            arm(2301);
            expect_frame(2301, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
            read_counters(counts_after);
            check(counts_after[LISTS_POISONED] == counts_before[LISTS_POISONED] + 1,
                  $sformatf("LISTS_POISONED went from %0d to %0d", counts_before[LISTS_POISONED], counts_after[LISTS_POISONED]));
            check(counts_after[LINK_LOSSES] == counts_before[LINK_LOSSES] + 1,
                  $sformatf("LINK_LOSSES went from %0d to %0d", counts_before[LINK_LOSSES], counts_after[LINK_LOSSES]));
            check_counters_kept(counts_before, counts_after, "link_rx");

            // Check that the valid flag cleared
            check(receiver.valid_fell_between(reset_write, reset_write + RESET_END + LOSS_TO_INVALID),
                  $sformatf("valid flag not cleared within %.0f ns of the link_rx reset", RESET_END + LOSS_TO_INVALID));
        end
        end_test();
    endtask

    // A long frame renders while the next list waits armed; the reset aborts the first and the second starts
    task automatic reset_with_waiting_frame(input string name, input int domain, input int cause, input int frame);
        bit          ok, pass;
        string       why;
        logic [31:0] value, counts_before[COUNTERS], counts_after[COUNTERS];
        realtime     reset_end, took;
        int          next;
        longint      commands;
        begin_test(name);
        read_counters(counts_before);
        start_long_frame(frame, ok);
        if (ok) begin
            next = find_case("cockpit_short");
            load_case(next, ok);
            write_styles();
            arm(frame + 1);
            stream_shape(1, 256, 0);
            send_list(16'(frame + 1), list_body);
            sender.wait_sent();
            wait_status(bit_mask(STATUS_LIST_WAITING), bit_mask(STATUS_LIST_WAITING), 50000.0, ok, value);
            check(ok, $sformatf("second list not waiting, STATUS %h", value));
            check(receiver.frame_ends < receiver.frame_starts, "long frame ended before the reset");
            if (domain == 1) begin
                receiver.tolerate = 1'b1;
                receiver.restart_sequence();
            end
            pulse_reset(domain, reset_end);

            // Count SRAM commands inside the reset
            if (domain == 2) begin
                wait_until(host.last_rise + 120.0);
                commands = sram.commands;
                wait_until(host.last_rise + 340.0);
                check(sram.commands == commands, $sformatf("%0d SRAM commands while the sram domain was in reset",
                                                           sram.commands - commands));
            end

            // The first frame ends invalid, or for link_tx may lose its FRAME_END
            load_case(find_case("cockpit"), ok);
            if (domain == 1) begin
                comparison.check_frame(16'(frame), FRAME_ANY, 0, LONG_FRAME_TIMEOUT, pass, why);
                if (comparison.end_seen)
                    check(!comparison.end_word[16] && comparison.end_word[23:20] == 6,
                          $sformatf("frame %0d ended with valid %0d cause %0d, expected invalid cause 6", frame,
                                    comparison.end_word[16], comparison.end_word[23:20]));
                else if (comparison.frame_seen)
                    $display("%t   FRAME_END of the aborted frame lost with the link_tx reset, as allowed", $realtime);
                else
                    check(1'b0, $sformatf("frame %0d: %s", frame, why));
            end else
                expect_frame(frame, FRAME_ABORTED, cause, LONG_FRAME_TIMEOUT);
            receiver.tolerate = 1'b0;
            load_case(next, ok);
            expect_frame(frame + 1, FRAME_VALID, 0, FRAME_TIMEOUT);
            if (domain == 1)
                check(!receiver.valid_rose_between(reset_end - RESET_END, comparison.start_time),
                      "valid set between the link_tx reset and the next frame start");
            $display("%t   the waiting frame started %.1f us after the end of the reset", $realtime,
                     (comparison.start_time - reset_end) / 1000.0);
            check_done(1'b1, 0);
            check_valid_flag(1'b1);
            read_counters(counts_after);
            check(counts_after[FRAMES_ABORTED] == counts_before[FRAMES_ABORTED] + 1, "the aborted frame was not counted");
            check(counts_after[FRAMES_VALID] == counts_before[FRAMES_VALID] + 1, "the second frame was not counted");
            check_counters_kept(counts_before, counts_after, domain == 1 ? "link_tx" : "sram");
        end
        end_test();
    endtask

    task automatic scenario_reset_sram();
        bit          ok;
        logic [31:0] value;
        realtime     reset_end;
        int          frame;
        frame = 2500;
        reset_with_waiting_frame("reset_sram", 2, 4, frame);

        // A list straight after a further sram reset is written and renders with the old library
        begin_test("reset_sram_list_after");
        load_case(find_case("cockpit_short"), ok);
        if (ok) begin
            write_styles();
            arm(frame + 2);
            pulse_reset(2, reset_end);
            wait_until(reset_end);
            stream_shape(1, 256, 0);
            send_list(16'(frame + 2), list_body);
            reg_read(REG_STATUS, value);
            check(value[STATUS_LIBRARY], "glyph library lost in an sram reset");
            expect_frame(frame + 2, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
        end
        end_test();
    endtask

    task automatic scenario_reset_engine();
        bit          ok, pass;
        string       why;
        logic [31:0] value, counts_before[COUNTERS], counters[COUNTERS];
        realtime     reset_end, took;
        begin_test("reset_engine");
        ensure_valid_flag();
        read_counters(counts_before);
        start_long_frame(2600, ok);
        if (ok) begin
            check(receiver.status_valid, "valid flag not set before the reset");
            load_case(find_case("many_paths"), ok);
            pulse_reset(3, reset_end);

            // Send a list and read the counters as the reset ends
            wait_until(reset_end);
            stream_shape(1, 256, 0);
            send_list(16'd2601, list_body);
            read_counters(counters);
            check_counters_zero(counters, "engine reset");
            check(counters[LAST_FRAME_EDGES] == counts_before[LAST_FRAME_EDGES],
                  $sformatf("LAST_FRAME_EDGES went from %0d to %0d over the engine reset",
                            counts_before[LAST_FRAME_EDGES], counters[LAST_FRAME_EDGES]));
            wait_valid_clear(reset_end - RESET_END, RESET_END + STATUS_INTERVAL + 1000.0, took);
            check(took >= 0.0, "valid flag not cleared after the engine reset");
            check(output_invalid === 1'b1, "output_invalid not set after the engine reset");
            reg_read(REG_STATUS, value);
            check(!value[STATUS_LIBRARY], "glyph library still valid after the engine reset");
            library_loaded = 1'b0;
            write_styles();
            arm(2601);

            // The cut frame may end invalid or not at all
            load_case(find_case("cockpit"), ok);
            comparison.check_frame(16'd2600, FRAME_ANY, 0, LONG_FRAME_TIMEOUT, pass, why);
            if (comparison.end_seen) check(!comparison.end_word[16], "frame cut by the engine reset ended valid");
            load_case(find_case("many_paths"), ok);
            expect_frame(2601, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
            read_counters(counters);
            check(counters[FRAMES_VALID] == 1 && counters[FRAMES_ABORTED] == 0,
                  $sformatf("FRAMES_VALID %0d and FRAMES_ABORTED %0d after the first frame since the engine reset",
                            counters[FRAMES_VALID], counters[FRAMES_ABORTED]));
        end
        end_test();
    endtask

    task automatic scenario_reset_reg();
        bit          ok;
        logic [31:0] value, counts_before[COUNTERS], counts_after[COUNTERS];
        realtime     reset_end, start;
        int          working;
        begin_test("reset_reg");
        start_long_frame(2700, ok);
        if (ok) begin
            // Leave values for the reset to clear
            reg_write(REG_WATCHDOG_PERIOD, WATCHDOG_RESET - 1);
            reg_write(REG_FRAME_TIME_LIMIT, LIMIT_RESET - 1);
            timers_changed = 1'b1;
            arm(2701);
            reg_write(REG_FRAME_NUMBER, 32'd5);
            read_counters(counts_before);
            check(counts_before[LAST_FRAME_EDGES] != 0, "LAST_FRAME_EDGES zero before the reg reset");
            reg_read(REG_STATUS, value);
            check(value[STATUS_LAST_VALID] && value[STATUS_REFUSED], $sformatf("STATUS %h before the reg reset", value));
            pulse_reset(4, reset_end);
            wait_until(reset_end);
            reg_read(REG_ID, value);
            check(value == ENGINE_ID, $sformatf("ID reads %h right after the reg reset", value));
            reg_read(REG_FRAME_NUMBER, value);
            check(value == 0, $sformatf("FRAME_NUMBER %0d after the reg reset", value));
            reg_read(REG_STYLES, value);
            check(value == 0, $sformatf("shadow style word 0 reads %h after the reg reset", value));
            reg_read(REG_CONTROL, value);
            check(value == 0, $sformatf("CONTROL reads %h after the reg reset", value));
            reg_read(REG_WATCHDOG_PERIOD, value);
            check(value == WATCHDOG_RESET, $sformatf("WATCHDOG_PERIOD reads %0d after the reg reset", value));
            reg_read(REG_FRAME_TIME_LIMIT, value);
            check(value == LIMIT_RESET, $sformatf("FRAME_TIME_LIMIT reads %0d after the reg reset", value));
            timers_changed = 1'b0;
            reg_read(REG_STATUS, value);
            check(!value[STATUS_DONE] && !value[STATUS_LAST_VALID] && !value[STATUS_REFUSED] && value[15:12] == 0,
                  $sformatf("STATUS %h after the reg reset", value));

            // Compare the counters
            read_counters(counts_after);
            check_counters_kept(counts_before, counts_after, "reg");
            check(counts_after[LAST_FRAME_EDGES] == 0,
                  $sformatf("LAST_FRAME_EDGES reads %0d after the reg reset", counts_after[LAST_FRAME_EDGES]));

            // The frame in progress finishes
            expect_frame(2700, FRAME_VALID, 0, LONG_FRAME_TIMEOUT);
            check_done(1'b1, 0);
        end
        end_test();

        // A transaction starting in each reg cycle around the end of the reset works or is ignored whole
        begin_test("reset_reg_first_access");
        working = 0;
        for (realtime delay = 200.0; delay <= 560.0; delay += 20.0) begin
            reg_write(REG_RESET_CONTROL, bit_mask(4));
            start = host.last_rise + delay;
            wait_until(start);
            reg_read(REG_ID, value);
            if (value == ENGINE_ID) working++;
            else check(value == 32'hFFFFFFFF && delay < RESET_END,
                       $sformatf("ID reads %h in a transaction %.0f ns after the reset write", value, delay));
        end
        check(working > 0, "no transaction after the reset worked");
        end_test();
    endtask

    // Scenario 5: frame-number matching, refused writes, WITHDRAW, newest list
    task automatic scenario_frame_match();
        bit          ok;
        logic [31:0] value, counts_before[COUNTERS], counts_after[COUNTERS];
        logic [63:0] other[$];
        longint      starts;
        begin_test("frame_match");
        starts = receiver.frame_starts;
        read_counters(counts_before);
        load_case(find_case("joins"), ok);
        if (ok) begin
            other = list_body;
            load_case(find_case("caps"), ok);
            write_styles();
            arm(2801);

            // The list of the next frame waits
            stream_shape(1, 256, 0);
            send_list(16'd2802, other);
            sender.wait_sent();
            #60000;
            reg_read(REG_STATUS, value);
            check(value[STATUS_LIST_WAITING] && !value[STATUS_ACTIVE],
                  $sformatf("list of another frame not left waiting, STATUS %h", value));
            check(receiver.frame_starts == starts, "a frame started for a list of another frame number");

            // The matching list replaces it and renders
            send_list(16'd2801, list_body);
            expect_frame(2801, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
            read_counters(counts_after);
            check(counts_after[LISTS_DROPPED] == counts_before[LISTS_DROPPED] + 1, "the replaced list was not counted as dropped");
        end
        end_test();
    endtask

    task automatic scenario_refused_writes();
        bit          ok;
        logic [31:0] value;
        int          word;
        begin_test("refused_writes");
        load_case(find_case("dashes"), ok);
        if (ok) begin
            write_styles();
            arm(2900);
            reg_write(REG_STATUS, bit_mask(STATUS_REFUSED));
            for (word = 0; word < 256 && style_table[word] == 0; word++) ;

            // A style word, FRAME_NUMBER and CLEAR are each refused
            reg_write(REG_STYLES + 16'(2 * word), ~style_table[word][31:0]);
            reg_read(REG_STATUS, value);
            check(value[STATUS_REFUSED], "style write while RUN is set not flagged");
            reg_read(REG_STYLES + 16'(2 * word), value);
            check(value == style_table[word][31:0], "style write while RUN is set took effect");
            reg_write(REG_STATUS, bit_mask(STATUS_REFUSED));
            reg_write(REG_FRAME_NUMBER, 32'd77);
            reg_read(REG_STATUS, value);
            check(value[STATUS_REFUSED], "FRAME_NUMBER write while RUN is set not flagged");
            reg_read(REG_FRAME_NUMBER, value);
            check(value == 2900, $sformatf("FRAME_NUMBER reads %0d after a refused write", value));
            reg_write(REG_STATUS, bit_mask(STATUS_REFUSED));
            reg_write(REG_CONTROL, 32'h4);
            reg_read(REG_STATUS, value);
            check(value[STATUS_REFUSED], "CLEAR while RUN is set not flagged");
            reg_read(REG_STYLES + 16'(2 * word), value);
            check(value == style_table[word][31:0], "CLEAR while RUN is set took effect");
            reg_read(REG_CONTROL, value);
            check(value[0], "RUN lost by refused writes");
            reg_write(REG_STATUS, bit_mask(STATUS_REFUSED));

            // A write cut short by CS is discarded too
            begin
                host.burst.delete();
                host.burst.push_back(32'd55);
                host.write_burst(REG_WATCHDOG_PERIOD, 5);
                reg_read(REG_WATCHDOG_PERIOD, value);
                check(value == 2000, $sformatf("a cut write changed WATCHDOG_PERIOD to %0d", value));
            end

            // The armed set renders unchanged
            stream_shape(1, 256, 0);
            send_list(16'd2900, list_body);
            expect_frame(2900, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
        end
        end_test();
    endtask

    task automatic scenario_withdraw();
        bit          ok;
        logic [31:0] value;
        longint      starts;
        begin_test("withdraw");
        starts = receiver.frame_starts;
        load_case(find_case("joins"), ok);
        if (ok) begin
            write_styles();
            arm(3000);
            reg_write(REG_CONTROL, 32'h2);
            reg_read(REG_CONTROL, value);
            check(!value[0], "RUN still set after WITHDRAW");
            reg_read(REG_STATUS, value);
            check(!value[STATUS_REFUSED], "WITHDRAW refused with no frame pending");
            stream_shape(1, 256, 0);
            send_list(16'd3000, list_body);
            sender.wait_sent();
            #60000;
            check(receiver.frame_starts == starts, "a frame started after WITHDRAW");
            reg_read(REG_STATUS, value);
            check(value[STATUS_LIST_WAITING], "list not waiting after WITHDRAW");

            // Writes are accepted again, and arming starts the frame
            write_styles();
            reg_read(REG_STATUS, value);
            check(!value[STATUS_REFUSED], "style writes refused after WITHDRAW");
            arm(3000);
            expect_frame(3000, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
        end
        end_test();
    endtask

    task automatic scenario_newest_list();
        bit          ok;
        logic [31:0] counts_before[COUNTERS], counts_after[COUNTERS];
        logic [63:0] older[$];
        begin_test("newest_list");
        read_counters(counts_before);
        load_case(find_case("caps"), ok);
        if (ok) begin
            older = list_body;
            load_case(find_case("closed_open"), ok);
            stream_shape(1, 256, 0);
            send_list(16'd3100, older);
            send_list(16'd3100, list_body);
            sender.wait_sent();
            #20000;
            write_styles();
            arm(3100);
            expect_frame(3100, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
            read_counters(counts_after);
            check(counts_after[LISTS_DROPPED] == counts_before[LISTS_DROPPED] + 1, "the older list was not counted as dropped");
        end
        end_test();
    endtask

    // A path cut into pieces gives the uncut reference's edges
    task automatic scenario_cut_reference();
        bit    ok;
        int    index;
        string why;
        index = find_case("long_subpath");
        begin_test("cut_equals_uncut");
        check(index >= 0 && case_reference[index] != "-", "no uncut reference output for long_subpath");
        if (index >= 0 && case_reference[index] != "-") begin
            start_case(index, 3200, 1'b0, ok);
            comparison.load(case_reference[index], ok, why);
            check(ok, why);
            stream_shape(1, 256, 0);
            send_list(16'd3200, list_body);
            expect_frame(3200, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
        end
        end_test();
    endtask

    // A glyph load refused before any load since power-up leaves the library invalid, so a glyph call fails
    task automatic scenario_glyph_before_load();
        bit          ok;
        logic [31:0] counts_before[COUNTERS], counts_after[COUNTERS], value;
        longint      starts;
        begin_test("glyph_before_load");
        check(!library_loaded, "a glyph load was already sent in this run");
        read_counters(counts_before);
        start_case(find_case("long_paths_short"), 3298, 1'b0, ok);
        if (ok) begin
            starts = receiver.frame_starts;
            stream_shape(1, 256, 0);
            send_list(16'd3298, list_body);
            wait_receiver_frame_start(starts, FRAME_TIMEOUT, ok);
            check(ok, "frame did not start");

            // Send a whole library in small packets while the frame renders
            read_glyphs(case_glyphs[find_case("cockpit_short")], ok);
            check(ok, "cannot read the glyph library of cockpit_short");
            stream_shape(4, 8, 0);
            send_glyphs(glyph_body);
            expect_frame(3298, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
            sender.wait_sent();
            #20000;
            read_counters(counts_after);
            check(counts_after[GLYPH_LOADS_REFUSED] == counts_before[GLYPH_LOADS_REFUSED] + 1,
                  $sformatf("GLYPH_LOADS_REFUSED went from %0d to %0d", counts_before[GLYPH_LOADS_REFUSED],
                            counts_after[GLYPH_LOADS_REFUSED]));
            reg_read(REG_STATUS, value);
            check(!value[STATUS_LIBRARY], "a glyph load refused during a frame made the library valid");
        end
        start_case(find_case("error_glyph"), 3300, 1'b1, ok);
        if (ok) begin
            expect_frame(3300, FRAME_LIST_ERROR, 7, FRAME_TIMEOUT);
            check_done(1'b0, 7);
        end
        end_test();
    endtask

    // A glyph load during a frame is refused, counted and writes nothing, and the frame is unharmed
    task automatic scenario_glyph_during_frame();
        bit          ok;
        logic [31:0] counts_before[COUNTERS], counts_after[COUNTERS], value;
        logic [63:0] words[$];
        begin_test("glyph_load_during_frame");
        read_counters(counts_before);
        start_long_frame(3400, ok);
        if (ok) begin
            check(receiver.frame_ends < receiver.frame_starts, "long frame ended too soon");

            // Send a library whose directory is all invalid, so any word of it written would fail the next frame
            words = glyph_body;
            for (int i = 0; i < words.size() && i < 4096; i++) words[i][63:60] = 4'h0;
            stream_shape(1, 256, 0);
            send_glyphs(words);
            expect_frame(3400, FRAME_VALID, 0, LONG_FRAME_TIMEOUT);
            check_done(1'b1, 0);
            sender.wait_sent();
            #20000;
            read_counters(counts_after);
            check(counts_after[GLYPH_LOADS_REFUSED] == counts_before[GLYPH_LOADS_REFUSED] + 1,
                  $sformatf("GLYPH_LOADS_REFUSED went from %0d to %0d", counts_before[GLYPH_LOADS_REFUSED],
                            counts_after[GLYPH_LOADS_REFUSED]));
            reg_read(REG_STATUS, value);
            check(value[STATUS_LIBRARY], "a refused glyph load changed the library state");

            // Render glyph calls from the library in place
            read_glyphs(case_glyphs[find_case("cockpit_short")], ok);
            check(ok && library_matches(), "cockpit_short needs another library than cockpit");
            start_case(find_case("cockpit_short"), 3401, 1'b1, ok);
            expect_frame(3401, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
        end
        end_test();
    endtask

    // Scenario 6: SRAM upsets in a stored list
    task automatic scenario_sram_flip(input bit twice);
        bit          ok;
        logic [31:0] counts_before[COUNTERS], counts_after[COUNTERS], value;
        int          address, frame;
        frame = twice ? 3501 : 3500;
        begin_test(twice ? "sram_double_upset" : "sram_single_upset");
        load_case(find_case("many_paths"), ok);
        if (ok) begin
            setup_library();
            write_styles();
            read_counters(counts_before);
            sram.start_log();
            stream_shape(1, 256, 0);
            send_list(16'(frame), list_body);
            sender.wait_sent();
            wait_status(bit_mask(STATUS_LIST_WAITING), bit_mask(STATUS_LIST_WAITING), 50000.0, ok, value);
            check(ok && sram.write_log.size() > 20, "list not stored");
            if (ok && sram.write_log.size() > 20) begin
                address = sram.write_log[sram.write_log.size() / 2];
                sram.flip_bit(address, 13);
                if (twice) sram.flip_bit(address, 40);
                arm(frame);
                if (twice) begin
                    load_case(find_case("many_paths"), ok);
                    expect_frame(frame, FRAME_ABORTED, 2, FRAME_TIMEOUT);
                    check_done(1'b0, 2);
                end else begin
                    expect_frame(frame, FRAME_VALID, 0, FRAME_TIMEOUT);
                    check_done(1'b1, 0);
                end
                read_counters(counts_after);
                if (twice) begin
                    check(counts_after[UNCORRECTABLE] > counts_before[UNCORRECTABLE], "UNCORRECTABLE_ERRORS did not count");
                    reg_read(REG_STATUS, value);
                    check(value[STATUS_UNCORRECTED], "STATUS uncorrectable error not set");
                    check(status[2] === 1'b1, "status pin 2 (uncorrectable error) low");
                    reg_write(REG_STATUS, bit_mask(STATUS_UNCORRECTED));
                    #2000;
                    reg_read(REG_STATUS, value);
                    check(!value[STATUS_UNCORRECTED] && status[2] === 1'b0,
                          $sformatf("uncorrectable error flag not cleared: STATUS %h, pin %b", value, status[2]));
                end else begin
                    check(counts_after[CORRECTED_ERRORS] > counts_before[CORRECTED_ERRORS], "CORRECTED_ERRORS did not count");
                    $display("%t   CORRECTED_ERRORS went from %0d to %0d", $realtime, counts_before[CORRECTED_ERRORS],
                             counts_after[CORRECTED_ERRORS]);
                end
            end
        end
        end_test();
    endtask

    // Protocol model counterexamples: a list completing during the style copy of the frame before it
    task automatic scenario_copy_list_complete();
        bit          ok;
        logic [31:0] value, counts_before[COUNTERS], counts_after[COUNTERS];
        logic [63:0] first[$], second[$];
        logic [63:0] first_styles[256];
        int          frame;
        begin_test("copy_list_complete");
        load_case(find_case("caps"), ok);
        second = list_body;
        load_case(find_case("joins"), ok);
        first        = list_body;
        first_styles = style_table;
        for (int trial = 0; trial < 3 && ok; trial++) begin
            frame = 4000 + 2 * trial;
            read_counters(counts_before);
            style_table = first_styles;
            write_styles();
            stream_shape(1, 256, 0);
            send_list(frame, first);
            sender.wait_sent();
            wait_status(bit_mask(STATUS_LIST_WAITING), bit_mask(STATUS_LIST_WAITING), 50000.0, ok, value);
            check(ok, "first list not waiting");

            // Arm, then send the next list so that it completes during the copy
            arm(frame);
            #(3000.0 * trial);
            send_list(frame + 1, second);
            load_case(find_case("joins"), ok);
            expect_frame(frame, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
            reg_read(REG_STATUS, value);
            check(value[STATUS_LIST_WAITING], $sformatf("trial %0d: list completed during the copy not waiting", trial));

            // The list that completed during the copy renders next
            load_case(find_case("caps"), ok);
            write_styles();
            arm(frame + 1);
            expect_frame(frame + 1, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
            read_counters(counts_after);
            check(counts_after[LISTS_DROPPED] == counts_before[LISTS_DROPPED],
                  $sformatf("trial %0d: a list was dropped", trial));
        end
        end_test();
    endtask

    // Input link loss at the style copy: no frame from the list ends valid
    task automatic scenario_copy_link_loss();
        bit          ok, pass;
        string       why;
        longint      starts;
        logic [31:0] value;
        int          frame;
        begin_test("copy_link_loss");
        for (int trial = 0; trial < 3; trial++) begin
            frame = 4100 + trial;
            load_case(find_case("joins"), ok);
            if (!ok) break;
            write_styles();
            stream_shape(1, 256, 0);
            send_list(frame, list_body);
            sender.wait_sent();
            wait_status(bit_mask(STATUS_LIST_WAITING), bit_mask(STATUS_LIST_WAITING), 50000.0, ok, value);
            starts = receiver.frame_starts;
            arm(frame);
            #(1000.0 * trial);
            sender.stop_clock(20000.0);

            // Either no frame, or a frame that ends invalid for cause 1
            wait_status(bit_mask(STATUS_INPUT_UP), bit_mask(STATUS_INPUT_UP), 200000.0, ok, value);
            check(ok, "input link did not come back");
            #50000;
            if (receiver.frame_starts != starts) begin
                comparison.check_frame(16'(frame), FRAME_ABORTED, 1, FRAME_TIMEOUT, pass, why);
                check(pass, $sformatf("trial %0d: frame %0d: %s", trial, frame, why));
            end
            reg_read(REG_STATUS, value);
            check(!value[STATUS_LIST_WAITING], $sformatf("trial %0d: list still waiting after the loss", trial));
            disarm();
        end
        end_test();
    endtask

    // WITHDRAW close behind RUN, alone and followed by a new arm with other styles
    task automatic scenario_withdraw_race();
        bit          ok, pass;
        string       why;
        longint      starts;
        logic [31:0] value;
        logic [63:0] other_styles[256];
        int          frame;
        begin_test("withdraw_race");
        load_case(find_case("caps"), ok);
        other_styles = style_table;
        for (int trial = 0; trial < 4 && ok; trial++) begin
            frame = 4200 + 2 * trial;
            load_case(find_case("joins"), ok);
            write_styles();
            stream_shape(1, 256, 0);
            send_list(frame, list_body);
            sender.wait_sent();
            wait_status(bit_mask(STATUS_LIST_WAITING), bit_mask(STATUS_LIST_WAITING), 50000.0, ok, value);
            starts = receiver.frame_starts;
            arm(frame);
            #(500.0 * (trial / 2));
            reg_write(REG_CONTROL, 32'h2);

            // In odd trials the host arms the next frame number with another style set at once
            if (trial % 2 == 1) begin
                style_table = other_styles;
                write_styles();
                arm(frame + 1);
            end

            // A frame that starts must be the armed list with its own styles
            #100000;
            if (receiver.frame_starts != starts) begin
                comparison.check_frame(16'(frame), FRAME_VALID, 0, FRAME_TIMEOUT, pass, why);
                check(pass, $sformatf("trial %0d: frame %0d: %s", trial, frame, why));
                $display("%t   trial %0d: the copy request won over WITHDRAW", $realtime, trial);
            end else
                $display("%t   trial %0d: WITHDRAW won", $realtime, trial);
            disarm();
        end
        end_test();
    endtask

    // Input link loss with the last words of a list in flight, and a long loss after a complete list
    task automatic scenario_loss_after_list(input bit long_loss);
        bit          ok;
        longint      starts;
        logic [31:0] value;
        int          frame;
        begin_test(long_loss ? "long_loss_no_list" : "loss_last_word");
        for (int trial = 0; trial < (long_loss ? 1 : 3); trial++) begin
            frame = long_loss ? 4300 : 4310 + trial;
            load_case(find_case("caps"), ok);
            if (!ok) break;
            write_styles();
            stream_shape(1, 256, 0);
            send_list(frame, list_body);
            sender.wait_sent();
            if (long_loss) begin
                wait_status(bit_mask(STATUS_LIST_WAITING), bit_mask(STATUS_LIST_WAITING), 50000.0, ok, value);
                check(ok, "list not waiting before the loss");
            end else
                #(100.0 * trial);
            fork
                sender.stop_clock(long_loss ? 100000.0 : 20000.0);
            join_none

            // No list waits while the link is down
            #15000;
            reg_read(REG_STATUS, value);
            check(!value[STATUS_INPUT_UP] && !value[STATUS_LIST_WAITING],
                  $sformatf("trial %0d: STATUS %h while the link is down", trial, value));
            wait_status(bit_mask(STATUS_INPUT_UP), bit_mask(STATUS_INPUT_UP), 300000.0, ok, value);
            check(ok, "input link did not come back");

            // After relock with no new list, arming starts nothing
            starts = receiver.frame_starts;
            arm(frame);
            #80000;
            check(receiver.frame_starts == starts, $sformatf("trial %0d: a frame started from a list of before the loss",
                                                             trial));
            send_list(frame, list_body);
            expect_frame(frame, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
        end
        end_test();
    endtask

    // Ten lists cut by new headers, then a complete one
    task automatic scenario_cut_lists();
        bit          ok;
        logic [31:0] counts_before[COUNTERS], counts_after[COUNTERS];
        begin_test("cut_lists");
        load_case(find_case("many_paths"), ok);
        if (ok) begin
            write_styles();
            arm(4400);
            read_counters(counts_before);
            for (int cut = 0; cut < 10; cut++) begin
                sender.words.delete();
                sender.words.push_back({8'h4C, 20'h0, 20'(list_body.size()), 16'd4400});
                for (int i = 0; i < 8; i++) sender.words.push_back(list_body[i]);
                sender.send_packet(PACKET_LIST_START, 0, sender.words.size(), 32'h0, 1'b0);
                sender.push_fill(40);
            end
            stream_shape(1, 256, 0);
            send_list(4400, list_body);
            expect_frame(4400, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
            read_counters(counts_after);
            check(counts_after[LISTS_POISONED] == counts_before[LISTS_POISONED] + 10,
                  $sformatf("LISTS_POISONED went from %0d to %0d", counts_before[LISTS_POISONED],
                            counts_after[LISTS_POISONED]));
        end
        end_test();
    endtask

    // An sram reset in the clocks around a list header
    task automatic scenario_sram_reset_at_header();
        bit          ok;
        longint      starts;
        int          frame;
        begin_test("sram_reset_at_header");
        load_case(find_case("caps"), ok);
        for (int trial = 0; trial < 4 && ok; trial++) begin
            frame = 4500 + trial;
            write_styles();
            arm(frame);

            // The reset write ends about 1.4 us after it starts; the header goes out trial x 400 ns before that
            starts = receiver.frame_starts;
            fork
                begin
                    #(1400.0 - 400.0 * trial);
                    stream_shape(1, 256, 0);
                    send_list(frame, list_body);
                end
            join_none
            reg_write(REG_RESET_CONTROL, bit_mask(2));
            #100000;

            // The list may or may not have survived; sent again it renders either way
            if (receiver.frame_starts == starts) send_list(frame, list_body);
            expect_frame(frame, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
        end
        end_test();
    endtask

    // Input link loss near the end of a frame: the valid flag stays clear while the link is down
    task automatic scenario_loss_at_frame_end();
        bit          ok, pass;
        string       why;
        realtime     stopped, restarted;
        longint      starts, base;
        logic [31:0] value;
        int          frame;
        begin_test("loss_at_frame_end");
        for (int trial = 0; trial < 4; trial++) begin
            frame = 4600 + trial;
            start_case(find_case("joins"), frame, 1'b0, ok);
            if (!ok) break;
            starts = receiver.frame_starts;
            stream_shape(1, 256, 0);
            send_list(frame, list_body);
            wait_receiver_frame_start(starts, FRAME_TIMEOUT, ok);
            check(ok, "frame did not start");
            base = receiver.edges;
            while (receiver.edges - base < 60 * trial && receiver.frame_ends == starts) #20;
            #(4000.0 * trial);
            stopped = $realtime;
            sender.stop_clock(30000.0);
            restarted = $realtime;
            check(!receiver.valid_rose_between(stopped, restarted),
                  $sformatf("trial %0d: valid flag set while the input link was down", trial));
            comparison.check_frame(16'(frame), FRAME_ANY, 0, FRAME_TIMEOUT, pass, why);
            check(comparison.end_seen, $sformatf("trial %0d: no FRAME_END", trial));
            if (comparison.end_seen && !comparison.end_word[16])
                check(comparison.end_word[23:20] == 1,
                      $sformatf("trial %0d: frame ended invalid with cause %0d", trial, comparison.end_word[23:20]));
            if (comparison.end_seen && comparison.end_word[16])
                check(comparison.end_time < stopped + LOSS_TO_INVALID,
                      $sformatf("trial %0d: valid FRAME_END after the loss", trial));
            wait_status(bit_mask(STATUS_INPUT_UP), bit_mask(STATUS_INPUT_UP), 200000.0, ok, value);
        end
        end_test();
    endtask

    // A link_tx reset as the frame's trailer is sent
    task automatic scenario_link_tx_reset_at_trailer();
        bit      ok;
        longint  starts, expected_edges;
        realtime reset_end;
        int      frame;
        begin_test("link_tx_reset_at_trailer");
        for (int trial = 0; trial < 3; trial++) begin
            frame = 4700 + 2 * trial;
            start_case(find_case("joins"), frame, 1'b0, ok);
            if (!ok) break;
            starts = receiver.frame_starts;
            expected_edges = receiver.edges + comparison.expected.size();
            send_list(frame, list_body);
            wait_receiver_frame_start(starts, FRAME_TIMEOUT, ok);
            check(ok, "frame did not start");

            // Reset as the last edges leave, a little later in each trial
            while (receiver.edges < expected_edges - 40 + 20 * trial && receiver.frame_ends == starts) #20;
            receiver.tolerate = 1'b1;
            receiver.restart_sequence();
            pulse_reset(1, reset_end);
            #20000;
            receiver.tolerate = 1'b0;
            comparison.discard();

            // The next frame starts cleanly
            start_case(find_case("caps"), frame + 1, 1'b1, ok);
            expect_frame(frame + 1, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
        end
        end_test();
    endtask

    // An abort in a dashed frame, then another dashed frame
    task automatic scenario_dashed_abort();
        bit          ok;
        logic [31:0] value;
        begin_test("dashed_abort");
        load_case(find_case("dashes"), ok);
        if (ok) begin
            write_styles();
            sram.start_log();
            stream_shape(1, 256, 0);
            send_list(4800, list_body);
            sender.wait_sent();
            wait_status(bit_mask(STATUS_LIST_WAITING), bit_mask(STATUS_LIST_WAITING), 50000.0, ok, value);
            check(ok && sram.write_log.size() > 12, "list not stored");
            if (ok && sram.write_log.size() > 12) begin
                sram.flip_bit(sram.write_log[sram.write_log.size() - 3], 3);
                sram.flip_bit(sram.write_log[sram.write_log.size() - 3], 50);
                arm(4800);
                expect_frame(4800, FRAME_ABORTED, 2, FRAME_TIMEOUT);
                check_done(1'b0, 2);
                reg_write(REG_STATUS, bit_mask(STATUS_UNCORRECTED));
            end
            start_case(find_case("dashes_closed"), 4801, 1'b1, ok);
            expect_frame(4801, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
        end
        end_test();
    endtask

    // Wait for an expiry of the idle watchdog and return the counts read just after it. The idle watchdog
    // expires once a period, so the next expiry cannot fall before a frame armed at once.
    task automatic wait_idle_expiry(input realtime period, output logic [31:0] counts[COUNTERS]);
        logic [31:0] first[COUNTERS];
        realtime     deadline;
        read_counters(first);
        deadline = $realtime + period + 30000.0;
        do read_counters(counts);
        while (counts[WATCHDOG_EXPIRIES] == first[WATCHDOG_EXPIRIES] && $realtime < deadline);
        check(counts[WATCHDOG_EXPIRIES] == first[WATCHDOG_EXPIRIES] + 1,
              $sformatf("idle WATCHDOG_EXPIRIES went from %0d to %0d while waiting %.0f us for one expiry",
                        first[WATCHDOG_EXPIRIES], counts[WATCHDOG_EXPIRIES], (period + 30000.0) / 1000.0));
    endtask

    // Frame watchdog: frames less than a period apart keep the valid flag, a longer gap clears it
    task automatic scenario_watchdog();
        bit          ok;
        logic [31:0] value, counts_before[COUNTERS], counts_after[COUNTERS];
        realtime     period, armed_at, first_armed, took;
        int          frame;
        begin_test("watchdog");
        period = WATCHDOG_TEST * 10000.0;
        load_case(find_case("joins"), ok);
        if (ok) begin
            reg_write(REG_WATCHDOG_PERIOD, WATCHDOG_TEST);
            timers_changed = 1'b1;
            write_styles();

            // Start two frames less than a period apart
            for (int i = 0; i < 2; i++) begin
                frame = 5000 + i;
                stream_shape(1, 256, 0);
                send_list(16'(frame), list_body);
                sender.wait_sent();
                wait_status(bit_mask(STATUS_LIST_WAITING), bit_mask(STATUS_LIST_WAITING), 50000.0, ok, value);
                check(ok, "list not waiting");
                if (i == 0) wait_idle_expiry(period, counts_before);
                arm(frame);
                armed_at = host.last_rise;
                if (i == 0) first_armed = armed_at;
                expect_frame(frame, FRAME_VALID, 0, FRAME_TIMEOUT);
                check_done(1'b1, 0);
            end
            check(armed_at - first_armed < period - 10000.0,
                  $sformatf("frames armed %.1f us apart, the test needs less than a period", (armed_at - first_armed) / 1000.0));
            check(!receiver.valid_fell_between(first_armed, $realtime), "valid flag cleared between frames");

            // Wait for the flag to clear one period after the last start
            wait_valid_clear(armed_at, period + STATUS_INTERVAL + 1000.0, took);
            check(took >= period * (1.0 - 160.0e-6) && took <= period + STATUS_INTERVAL + 1000.0,
                  took < 0.0 ? "valid flag not cleared by the watchdog" :
                  $sformatf("valid flag cleared %.2f us after the frame was armed, period %.0f us", took / 1000.0,
                            period / 1000.0));
            $display("%t   valid flag cleared %.2f us after the frame was armed", $realtime, took / 1000.0);
            check(output_invalid === 1'b1, "output_invalid not set by the watchdog");
            read_counters(counts_after);
            check(counts_after[WATCHDOG_EXPIRIES] == counts_before[WATCHDOG_EXPIRIES] + 1,
                  $sformatf("WATCHDOG_EXPIRIES went from %0d to %0d", counts_before[WATCHDOG_EXPIRIES],
                            counts_after[WATCHDOG_EXPIRIES]));
            reg_read(REG_STATUS, value);
            check(!value[STATUS_OUTPUT_VALID], "STATUS output valid set after the watchdog expired");

            // Set the flag again, then disable the watchdog
            reg_write(REG_WATCHDOG_PERIOD, 0);
            frame = 5002;
            stream_shape(1, 256, 0);
            send_list(16'(frame), list_body);
            arm(frame);
            expect_frame(frame, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
            read_counters(counts_before);
            #(period + 20000.0);
            check(receiver.status_valid && output_invalid === 1'b0, "valid flag cleared with the watchdog disabled");
            read_counters(counts_after);
            check(counts_after[WATCHDOG_EXPIRIES] == counts_before[WATCHDOG_EXPIRIES],
                  "watchdog expired with WATCHDOG_PERIOD zero");
        end
        end_test();
    endtask

    // Frame time limit: a frame that runs longer is aborted for cause 5, and zero disables the limit
    task automatic scenario_frame_time_limit();
        bit          ok;
        logic [31:0] value, counts_before[COUNTERS], counts_after[COUNTERS];
        realtime     limit, armed_at, took;
        begin_test("frame_time_limit");
        limit = LIMIT_TEST * 10000.0;
        load_case(find_case("cockpit"), ok);
        if (ok) begin
            setup_library();
            write_styles();
            stream_shape(1, 256, 0);
            send_list(16'd5100, list_body);
            sender.wait_sent();
            wait_status(bit_mask(STATUS_LIST_WAITING), bit_mask(STATUS_LIST_WAITING), 50000.0, ok, value);
            check(ok, "list not waiting");
            reg_write(REG_FRAME_TIME_LIMIT, LIMIT_TEST);
            timers_changed = 1'b1;
            read_counters(counts_before);
            arm(5100);
            armed_at = host.last_rise;
            expect_frame(5100, FRAME_ABORTED, 5, LONG_FRAME_TIMEOUT);
            took = comparison.end_time - armed_at;
            check(comparison.received > 0, "no edge left before the time limit, so the abort did not cut a frame");
            check(took >= limit * (1.0 - 160.0e-6) && took <= limit + 5000.0,
                  $sformatf("FRAME_END %.2f us after RUN, limit %.0f us", took / 1000.0, limit / 1000.0));
            $display("%t   FRAME_END %.2f us after RUN, after %0d edges", $realtime, took / 1000.0, comparison.received);
            check_done(1'b0, 5);
            read_counters(counts_after);
            check(counts_after[FRAMES_ABORTED] == counts_before[FRAMES_ABORTED] + 1, "the aborted frame was not counted");
            check(counts_after[LAST_FRAME_EDGES] == comparison.received,
                  $sformatf("LAST_FRAME_EDGES %0d, %0d edges received", counts_after[LAST_FRAME_EDGES], comparison.received));

            // Disable the limit
            reg_write(REG_FRAME_TIME_LIMIT, 0);
            start_case(find_case("joins"), 5101, 1'b1, ok);
            expect_frame(5101, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
        end
        end_test();
    endtask

    // Sequence mismatch at the merge. The order queue entry of a piece not yet merged is turned into another
    // valid codeword, so the engine sees a wrong sequence number with no ECC error; the code is linear, so
    // XORing the codeword of a single data bit does that.
    logic [71:0] sequence_flip;

    secded_enc sequence_flip_code (.data(64'h1), .code(sequence_flip));

    task automatic scenario_sequence_mismatch();
        bit          ok;
        logic [31:0] counts_before[COUNTERS], counts_after[COUNTERS];
        int          depth, address;
        realtime     deadline;
        begin_test("sequence_mismatch");
        read_counters(counts_before);
        start_long_frame(5200, ok);
        if (ok) begin
            deadline = $realtime + 200000.0;
            depth    = 0;
            while (depth < 3 && $realtime < deadline && receiver.frame_ends < receiver.frame_starts) begin
                #13;
                depth = int'(10'(dut.engine.merge.c.oq_wr_pointer - dut.engine.merge.c.oq_rd_pointer));
            end
            check(depth >= 3, "the order queue never held three entries");
            if (depth >= 3) begin
                address = int'(9'(dut.engine.merge.c.oq_rd_pointer + 10'd2));
                dut.engine.merge.order_queue.inject_bank    = 0;
                dut.engine.merge.order_queue.inject_word    = 0;
                dut.engine.merge.order_queue.inject_address = address;
                dut.engine.merge.order_queue.inject_mask    = sequence_flip;
                dut.engine.merge.order_queue.inject_request = 1'b1;
                $display("%t   sequence number of order queue entry %0d flipped with %0d entries queued", $realtime,
                         address, depth);
                expect_frame(5200, FRAME_ABORTED, 3, LONG_FRAME_TIMEOUT);
                check_done(1'b0, 3);
                read_counters(counts_after);
                check(counts_after[FRAMES_ABORTED] == counts_before[FRAMES_ABORTED] + 1, "the aborted frame was not counted");
                check(counts_after[CORRECTED_ERRORS] == counts_before[CORRECTED_ERRORS] &&
                      counts_after[UNCORRECTABLE] == counts_before[UNCORRECTABLE],
                      "the changed entry was seen as an ECC error");

                // Render the next frame
                start_case(find_case("many_paths"), 5201, 1'b1, ok);
                expect_frame(5201, FRAME_VALID, 0, FRAME_TIMEOUT);
                check_done(1'b1, 0);
            end
        end
        end_test();
    endtask

    // Loss of the TX PLL lock: the frame on the output link is aborted, the waiting frame follows the relock
    task automatic scenario_tx_pll_loss();
        bit          ok, pass;
        string       why;
        logic [31:0] value, counts_before[COUNTERS], counts_after[COUNTERS];
        realtime     stopped, restarted;
        int          next;
        begin_test("tx_pll_loss");
        ensure_valid_flag();
        read_counters(counts_before);
        start_long_frame(5300, ok);
        if (ok) begin
            next = find_case("cockpit_short");
            load_case(next, ok);
            write_styles();
            arm(5301);
            stream_shape(1, 256, 0);
            send_list(16'd5301, list_body);
            sender.wait_sent();
            wait_status(bit_mask(STATUS_LIST_WAITING), bit_mask(STATUS_LIST_WAITING), 50000.0, ok, value);
            check(ok, $sformatf("second list not waiting, STATUS %h", value));
            check(receiver.frame_ends < receiver.frame_starts, "long frame ended before the loss");

            // Stop tx_refclk for 20 us
            check(output_invalid === 1'b0, "output_invalid set before the loss");
            receiver.tolerate = 1'b1;
            receiver.restart_sequence();
            stopped    = $realtime;
            tx_stopped = 1'b1;
            while (output_invalid !== 1'b1 && $realtime < stopped + PLL_LOSS_TO_PIN) #10;
            check(output_invalid === 1'b1, $sformatf("output_invalid not set %.0f ns after tx_refclk stopped",
                                                     PLL_LOSS_TO_PIN));
            $display("%t   output_invalid set %.0f ns after tx_refclk stopped", $realtime, $realtime - stopped);
            #20000;
            tx_stopped = 1'b0;
            restarted  = $realtime;

            // Judge the cut frame, which may lose its FRAME_END
            load_case(find_case("cockpit"), ok);
            comparison.check_frame(16'd5300, FRAME_ANY, 0, LONG_FRAME_TIMEOUT, pass, why);
            if (comparison.end_seen)
                check(!comparison.end_word[16] && comparison.end_word[23:20] == 6,
                      $sformatf("frame 5300 ended with valid %0d cause %0d, expected invalid cause 6",
                                comparison.end_word[16], comparison.end_word[23:20]));
            else if (!comparison.frame_seen)
                check(1'b0, $sformatf("frame 5300: %s", why));
            receiver.tolerate = 1'b0;

            // Render the waiting frame after the relock
            load_case(next, ok);
            expect_frame(5301, FRAME_VALID, 0, FRAME_TIMEOUT);
            check(!receiver.valid_rose_between(stopped, comparison.start_time),
                  "valid flag set between the loss of the TX PLL lock and the next frame start");
            $display("%t   the waiting frame started %.1f us after tx_refclk restarted", $realtime,
                     (comparison.start_time - restarted) / 1000.0);
            check_done(1'b1, 0);
            check_valid_flag(1'b1);
            read_counters(counts_after);
            check(counts_after[FRAMES_ABORTED] == counts_before[FRAMES_ABORTED] + 1, "the aborted frame was not counted");
            check(counts_after[FRAMES_VALID] == counts_before[FRAMES_VALID] + 1, "the second frame was not counted");
            check(counts_after[LINK_LOSSES] == counts_before[LINK_LOSSES], "the output link loss counted as an input link loss");
            check_counters_kept(counts_before, counts_after, "link_tx");
        end
        end_test();
    endtask

    // Loss of the system PLL lock resets the sram, engine and reg domains together
    task automatic scenario_sys_pll_loss();
        bit          ok, pass;
        string       why;
        logic [31:0] value, counters[COUNTERS];
        realtime     stopped, restarted, took;
        begin_test("sys_pll_loss");
        ensure_valid_flag();
        start_long_frame(5400, ok);
        if (ok) begin
            check(output_invalid === 1'b0 && status[0] === 1'b1 && status[1] === 1'b1,
                  $sformatf("output_invalid %b, status %b before the loss", output_invalid, status));
            stopped     = $realtime;
            sys_stopped = 1'b1;
            while (output_invalid !== 1'b1 && $realtime < stopped + PLL_LOSS_TO_PIN) #10;
            check(output_invalid === 1'b1 && status[1] === 1'b0 && status[0] === 1'b0,
                  $sformatf("output_invalid %b, status %b %.0f ns after sys_refclk stopped", output_invalid, status,
                            $realtime - stopped));
            $display("%t   output_invalid set %.0f ns after sys_refclk stopped", $realtime, $realtime - stopped);
            wait_valid_clear(stopped, STATUS_INTERVAL + 1000.0, took);
            check(took >= 0.0, "status columns still show the valid flag with the system PLL unlocked");
            #20000;
            sys_stopped = 1'b0;
            restarted   = $realtime;

            // Read the reset values of the three domains
            wait_until(restarted + PLL_RESTART);
            reg_read(REG_ID, value);
            check(value == ENGINE_ID, $sformatf("ID reads %h after the relock", value));
            reg_read(REG_CONTROL, value);
            check(value == 0, $sformatf("CONTROL reads %h after the relock", value));
            reg_read(REG_FRAME_NUMBER, value);
            check(value == 0, $sformatf("FRAME_NUMBER reads %0d after the relock", value));
            reg_read(REG_WATCHDOG_PERIOD, value);
            check(value == WATCHDOG_RESET, $sformatf("WATCHDOG_PERIOD reads %0d after the relock", value));
            reg_read(REG_FRAME_TIME_LIMIT, value);
            check(value == LIMIT_RESET, $sformatf("FRAME_TIME_LIMIT reads %0d after the relock", value));
            reg_read(REG_STYLES + 16'd7, value);
            check(value == 0, $sformatf("shadow style word reads %h after the relock", value));
            read_counters(counters);
            check_counters_zero(counters, "loss of the system PLL lock");
            check(counters[LAST_FRAME_EDGES] == 0,
                  $sformatf("LAST_FRAME_EDGES reads %0d after the relock", counters[LAST_FRAME_EDGES]));
            wait_status(bit_mask(STATUS_INPUT_UP), bit_mask(STATUS_INPUT_UP), 200000.0, ok, value);
            check(ok, $sformatf("input link not up after the relock, STATUS %h", value));
            check((value & 32'hF2FF) == bit_mask(STATUS_INPUT_UP),
                  $sformatf("STATUS %h after the relock, expected only input link up", value));
            library_loaded = 1'b0;

            // Render a list at once, so the fill is not repeated
            start_case(find_case("many_paths"), 5401, 1'b1, ok);
            load_case(find_case("cockpit"), ok);
            comparison.check_frame(16'd5400, FRAME_ANY, 0, LONG_FRAME_TIMEOUT, pass, why);
            if (comparison.end_seen) check(!comparison.end_word[16], "frame cut by the PLL loss ended valid");
            load_case(find_case("many_paths"), ok);
            expect_frame(5401, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
            check_valid_flag(1'b1);
        end
        end_test();
    endtask

    // Counter clears, the read-only edge count and the status pins
    task automatic scenario_health_counters();
        bit          ok;
        logic [31:0] value, counts_before[COUNTERS], counts_after[COUNTERS];
        longint      starts;
        bit          active_seen;
        begin_test("health_counters");

        // Watch frame active during a frame
        start_case(find_case("long_paths_short"), 5500, 1'b0, ok);
        if (ok) begin
            check(status[1] === 1'b0, "status pin 1 (frame active) high before the frame");
            starts = receiver.frame_starts;
            stream_shape(1, 256, 0);
            send_list(16'd5500, list_body);
            wait_receiver_frame_start(starts, FRAME_TIMEOUT, ok);
            active_seen = status[1] === 1'b1;
            reg_read(REG_STATUS, value);
            check(active_seen && value[STATUS_ACTIVE],
                  $sformatf("frame active not shown during the frame: pin %b, STATUS %h", active_seen, value));
            expect_frame(5500, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
            reg_read(REG_STATUS, value);
            check(status[1] === 1'b0 && !value[STATUS_ACTIVE], $sformatf("frame active after the frame, STATUS %h", value));
            check(value[STATUS_OUTPUT_VALID] && output_invalid === 1'b0, $sformatf("output valid not shown, STATUS %h", value));
            check(value[STATUS_INPUT_UP] && status[0] === 1'b1, $sformatf("input link up not shown, STATUS %h", value));
            check(status[3] === 1'b0, "status pin 3 (heartbeat) not low before its first toggle");
        end

        // Clear the counters with one burst write
        read_counters(counts_before);
        check(counts_before[FRAMES_VALID] != 0 && counts_before[LAST_FRAME_EDGES] != 0, "nothing counted before the clear");
        host.burst.delete();
        for (int i = 0; i < COUNTERS; i++) host.burst.push_back(32'hA5A5_0000 + 32'(i));
        host.write_burst(REG_COUNTERS);
        read_counters(counts_after);
        check_counters_zero(counts_after, "counter write");
        check(counts_after[LAST_FRAME_EDGES] == counts_before[LAST_FRAME_EDGES],
              $sformatf("a write changed LAST_FRAME_EDGES from %0d to %0d", counts_before[LAST_FRAME_EDGES], counts_after[LAST_FRAME_EDGES]));
        end_test();
    endtask

    // A reg reset while the style copy runs: the frame is aborted by the copy time-out
    task automatic scenario_reset_reg_copy();
        bit          ok;
        logic [31:0] value;
        realtime     reset_end;
        begin_test("reset_reg_in_copy");
        load_case(find_case("caps"), ok);
        if (ok) begin
            write_styles();
            stream_shape(1, 256, 0);
            send_list(16'd5600, list_body);
            sender.wait_sent();
            wait_status(bit_mask(STATUS_LIST_WAITING), bit_mask(STATUS_LIST_WAITING), 50000.0, ok, value);
            check(ok, "list not waiting");
            arm(5600);
            pulse_reset(4, reset_end);
            expect_frame(5600, FRAME_ABORTED, 5, FRAME_TIMEOUT);
            check_done(1'b0, 5);

            // Write the styles and send the list again
            write_styles();
            arm(5601);
            send_list(16'd5601, list_body);
            expect_frame(5601, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
        end
        end_test();
    endtask

    // Plan of the run from plusargs
    string manifest = "build/tb/cases.txt";
    string scenario_list = "";
    int    part = 0, parts = 1;
    bit    run_cases = 1'b0;
    real   limit_ms = 60.0;

    `include "scenarios_counts.svh"
    `include "scenarios_pins.svh"
    `include "scenarios_lost_lists.svh"
    `include "scenarios_engine_reset.svh"

    // Each scenario runs in its own process, which keeps the inlined code of one process small
    localparam int STEP_IDLE    = 0;
    localparam int STEP_STARTUP = 1;
    localparam int STEP_CASE    = 2;
    localparam int STEP_FIRST   = 3;

    string scenario_names[] = '{
        "stalls", "bad_crc", "sequence_gap", "clock_stop", "reset_link_rx", "reset_link_tx", "reset_sram",
        "reset_engine", "reset_reg", "frame_match", "refused_writes", "withdraw", "newest_list",
        "cut_equals_uncut", "glyph_before_load", "glyph_load_during_frame", "sram_single_upset",
        "sram_double_upset", "copy_list_complete", "copy_link_loss", "withdraw_race", "loss_last_word",
        "long_loss_no_list", "cut_lists", "sram_reset_at_header", "loss_at_frame_end", "link_tx_reset_at_trailer",
        "dashed_abort", "watchdog", "frame_time_limit", "sequence_mismatch", "tx_pll_loss", "sys_pll_loss",
        "health_counters", "reset_reg_in_copy", "fill_list", "fill_list_short",
        "crc_count_rx_reset", "gap_count_pll_loss", "buffer_count_tx_reset", "poison_at_sram_reset",
        "poison_bad_headers", "status_spacing_tx_reset", "sram_io_registers", "reset_n_undriven",
        "lost_list_sram_after_engine_reset", "lost_list_link_rx_after_engine_reset", "list_after_engine_reset"
    };
    int    step = STEP_IDLE;
    event  step_start, step_done;
    int    step_case = 0;

    initial forever begin
        @(step_start);
        if (step == STEP_STARTUP) begin
            startup();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_CASE) begin
            run_case(step_case);
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 0) begin
            scenario_stalls();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 1) begin
            scenario_list_error(1'b0);
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 2) begin
            scenario_list_error(1'b1);
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 3) begin
            scenario_clock_stop();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 4) begin
            scenario_reset_link_rx();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 5) begin
            reset_with_waiting_frame("reset_link_tx", 1, 6, 2400);
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 6) begin
            scenario_reset_sram();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 7) begin
            scenario_reset_engine();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 8) begin
            scenario_reset_reg();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 9) begin
            scenario_frame_match();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 10) begin
            scenario_refused_writes();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 11) begin
            scenario_withdraw();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 12) begin
            scenario_newest_list();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 13) begin
            scenario_cut_reference();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 14) begin
            scenario_glyph_before_load();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 15) begin
            scenario_glyph_during_frame();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 16) begin
            scenario_sram_flip(1'b0);
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 17) begin
            scenario_sram_flip(1'b1);
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 18) begin
            scenario_copy_list_complete();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 19) begin
            scenario_copy_link_loss();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 20) begin
            scenario_withdraw_race();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 21) begin
            scenario_loss_after_list(1'b0);
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 22) begin
            scenario_loss_after_list(1'b1);
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 23) begin
            scenario_cut_lists();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 24) begin
            scenario_sram_reset_at_header();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 25) begin
            scenario_loss_at_frame_end();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 26) begin
            scenario_link_tx_reset_at_trailer();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 27) begin
            scenario_dashed_abort();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 28) begin
            scenario_watchdog();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 29) begin
            scenario_frame_time_limit();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 30) begin
            scenario_sequence_mismatch();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 31) begin
            scenario_tx_pll_loss();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 32) begin
            scenario_sys_pll_loss();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 33) begin
            scenario_health_counters();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 34) begin
            scenario_reset_reg_copy();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 35) begin
            fill_list(1'b0);
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 36) begin
            fill_list(1'b1);
            step = STEP_IDLE;
            -> step_done;
        end
    end

    task automatic run_step(input int which);
        step = which;
        -> step_start;
        @(step_done);
    endtask

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 37) begin
            scenario_crc_count_rx_reset();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 38) begin
            scenario_gap_count_pll_loss();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 39) begin
            scenario_buffer_count_tx_reset();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 40) begin
            scenario_poison_at_sram_reset();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 41) begin
            scenario_poison_bad_headers();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 42) begin
            scenario_status_spacing_tx_reset();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 43) begin
            scenario_sram_io_registers();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 44) begin
            scenario_reset_n_undriven();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 45) begin
            scenario_lost_list("lost_list_sram_after_engine_reset", 2, LOST_C_SRAM, LOST_STEP_SRAM);
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 46) begin
            scenario_lost_list("lost_list_link_rx_after_engine_reset", 0, LOST_C_LINK_RX, LOST_STEP_LINK_RX);
            step = STEP_IDLE;
            -> step_done;
        end
    end

    initial forever begin
        @(step_start);
        if (step == STEP_FIRST + 47) begin
            scenario_list_after_engine_reset();
            step = STEP_IDLE;
            -> step_done;
        end
    end

    task automatic run_scenario(input string name);
        foreach (scenario_names[i])
            if (scenario_names[i] == name) begin
                run_step(STEP_FIRST + i);
                return;
            end
        begin_test(name);
        check(1'b0, "unknown scenario");
        end_test();
    endtask

    task automatic summary();
        $display("%t output link: %0d packets, %0d edges, %0d status columns, %0d errors tolerated", $realtime,
                 receiver.packets, receiver.edges, receiver.status_columns, receiver.tolerated);
        $display("%t SRAM: %0d reads, %0d writes", $realtime, sram.reads, sram.writes);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0 || passed == 0) $fatal(1, "top-level testbench failed");
        $finish;
    endtask

    string planned[$];

    initial begin : test_plan
        bit    ok;
        string rest, name;
        int    comma;
        $timeformat(-6, 3, " us", 13);
        void'($value$plusargs("manifest=%s", manifest));
        void'($value$plusargs("scenarios=%s", scenario_list));
        void'($value$plusargs("part=%d", part));
        void'($value$plusargs("parts=%d", parts));
        void'($value$plusargs("limit_ms=%f", limit_ms));
        void'($value$plusargs("qspi_half_period=%f", host.half_period));

        // Keep the input link quiet through most of the SRAM fill, which halves its simulation time
        sender.paused = 1'b1;
        run_cases = $test$plusargs("cases") != 0;
        sender.base_ppm         = rx_ppm;
        sender.wander_ppm       = wander_ppm;
        sender.wander_period_ns = wander_period;
        receiver.status_scale   = 1.0 + (tx_ppm < 0.0 ? -tx_ppm : 0.0) * 1.0e-6 + wander_ppm * 1.0e-6;

        // Scale the read launch window, which counts reg cycles, by the fastest and slowest sys_refclk
        host.launch_min = 40.0 / (1.0 + (sys_ppm + wander_ppm) * 1.0e-6);
        host.launch_max = 60.0 * (1.0 + (sys_ppm < wander_ppm ? wander_ppm - sys_ppm : 0.0) * 1.0e-6);
        $display("clocks: sys_refclk %.0f ppm, tx_refclk %.0f ppm, rx_clk %.0f ppm, wander %.0f ppm",
                 sys_ppm, tx_ppm, rx_ppm, wander_ppm);

        read_manifest(manifest, ok);
        if (!ok) begin
            begin_test("manifest");
            check(1'b0, {"no cases in ", manifest});
            end_test();
            summary();
        end

        // Plan the steps, so a run cut by its time limit can name what it did not reach
        planned.push_back("startup");
        planned.push_back($test$plusargs("fill_list=short") ? "fill_list_short" : "fill_list");
        if (run_cases)
            for (int i = 0; i < case_name.size(); i++)
                if (case_size[i] == "short" && i % parts == part) planned.push_back(case_name[i]);
        rest = scenario_list;
        while (rest.len() > 0) begin
            comma = -1;
            for (int i = 0; i < rest.len(); i++)
                if (rest[i] == ",") begin
                    comma = i;
                    break;
                end
            name = comma < 0 ? rest : rest.substr(0, comma - 1);
            rest = comma < 0 ? "" : rest.substr(comma + 1, rest.len() - 1);
            if (name.len() > 0) planned.push_back(name);
        end

        // Device reset, then the start-up checks through the SRAM fill
        #2000;
        reset_n       = 1'b1;
        reset_release = $realtime;
        #20000;
        while (planned.size() > 0) begin
            name = planned.pop_front();
            if (name == "startup") run_step(STEP_STARTUP);
            else if (find_case(name) >= 0 && case_size[find_case(name)] == "short" && run_cases) begin
                step_case = find_case(name);
                run_step(STEP_CASE);
            end else run_scenario(name);
        end
        summary();
    end

    // Give up at the time limit, failing the test that is running
    initial begin : time_limit
        #1.0;
        #(limit_ms * 1.0e6);
        $display("%t simulation time limit of %.1f ms reached", $realtime, limit_ms);
        if (test_running) begin
            check(1'b0, "simulation time limit");
            test_ok = 1'b0;
            failed++;
            $display("%t FAIL %s: %s", $realtime, test_name, test_why);
        end
        foreach (planned[i]) begin
            failed++;
            $display("%t FAIL %s: not run, simulation time limit", $realtime, planned[i]);
        end
        summary();
    end

endmodule
