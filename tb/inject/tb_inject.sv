// Fault-injection testbench of the stroke engine

module tb_inject;
    import link_code::*;

    // Registers
    localparam logic [15:0] REG_CONTROL      = 16'h0001;
    localparam logic [15:0] REG_FRAME_NUMBER = 16'h0002;
    localparam logic [15:0] REG_STATUS       = 16'h0003;
    localparam logic [15:0] REG_COUNTERS     = 16'h0010;
    localparam logic [15:0] REG_STYLES       = 16'h1000;

    localparam int FRAMES_VALID     = 0;
    localparam int FRAMES_ABORTED   = 1;
    localparam int CORRECTED_ERRORS = 5;
    localparam int UNCORRECTABLE    = 6;
    localparam int LAST_FRAME_EDGES = 11;
    localparam int COUNTERS         = 12;

    localparam int STATUS_DONE         = 0;
    localparam int STATUS_LAST_VALID   = 1;
    localparam int STATUS_REFUSED      = 2;
    localparam int STATUS_ACTIVE       = 3;
    localparam int STATUS_INPUT_UP     = 5;
    localparam int STATUS_LIST_WAITING = 6;
    localparam int STATUS_UNCORRECTED  = 9;

    // Figures from the documents (ns)
    localparam real FILL_TIME     = 1048576 * 10.0;
    localparam real FRAME_TIMEOUT = 600000.0;

    // Campaigns
    localparam int CAMPAIGN_FLOPS  = 0;
    localparam int CAMPAIGN_RAMS   = 1;
    localparam int CAMPAIGN_DOUBLE = 2;
    localparam int CAMPAIGN_SRAM   = 3;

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

    // Plan of the run
    int    campaign = CAMPAIGN_FLOPS;
    string manifest = "build/inject/cases.txt";
    string case_plan = "joins";
    int    slot_cycles = 4, check_slots = 32, last_slot = -1, max_frames = 40, min_frames = 0;
    real   limit_ms = 40.0;

    // Bookkeeping
    int      passed = 0, failed = 0, frames_run = 0;
    bit      frame_ok = 1'b1;
    string   frame_why = "";
    string   frame_name = "";
    longint  mark_receiver, mark_sram, mark_timing, mark_drive, mark_eye;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            $display("%t   check failed: %s", $realtime, what);
            if (frame_ok) frame_why = what;
            frame_ok = 1'b0;
        end
    endtask

    task automatic begin_frame(input string name);
        logic [31:0] value;
        bit          ok;
        frame_name    = name;
        frame_ok      = 1'b1;
        frame_why     = "";
        mark_receiver = receiver.errors;
        mark_sram     = sram.violations;
        mark_timing   = host.timing_errors;
        mark_drive    = host.drive_errors;
        mark_eye      = receiver.eye_violations;
        $display("%t frame %s", $realtime, name);

        // Start from an idle engine with no stale output
        wait_status(bit_mask(STATUS_ACTIVE), 32'h0, 3.0e6, ok, value);
        check(ok, $sformatf("engine still busy before the frame, STATUS %h", value));
        #2000;
        comparison.discard();
        reg_write(REG_STATUS, bit_mask(STATUS_DONE) | bit_mask(STATUS_REFUSED) | bit_mask(STATUS_UNCORRECTED));
    endtask

    task automatic end_frame();
        check(receiver.errors == mark_receiver,
              $sformatf("%0d output link errors, last: %s", receiver.errors - mark_receiver, receiver.last_error));
        check(receiver.eye_violations == mark_eye,
              $sformatf("%0d output link eye violations", receiver.eye_violations - mark_eye));
        check(sram.violations == mark_sram, $sformatf("%0d SRAM timing violations", sram.violations - mark_sram));
        check(host.timing_errors == mark_timing, "QSPI read timing errors");
        check(host.drive_errors == mark_drive, "QSPI lines driven outside a read");
        frames_run++;
        if (frame_ok) begin
            passed++;
            $display("%t PASS %s", $realtime, frame_name);
        end else begin
            failed++;
            $display("%t FAIL %s: %s", $realtime, frame_name, frame_why);
            note_failure();
        end
        $fflush();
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

    task automatic wait_until(input realtime when);
        if (when > $realtime) #(when - $realtime);
    endtask

    // Cases
    string case_name[$], case_size[$], case_list[$], case_styles[$], case_expected[$];
    string chosen[$];

    logic [63:0] list_body[$];
    logic [63:0] style_table[256];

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
            case_size.push_back(size);
            case_list.push_back(list_path);
            case_styles.push_back(styles_path);
            case_expected.push_back(expected_path);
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

    task automatic load_case(input int index, output bit ok);
        logic [63:0] words[$];
        bit          good;
        string       why;
        ok = 1'b0;
        read_hex_words(case_list[index], list_body, good);
        check(good, {"cannot read ", case_list[index]});
        if (!good) return;
        read_hex_words(case_styles[index], words, good);
        check(good && words.size() == 256, {"cannot read 256 style words from ", case_styles[index]});
        if (!good || words.size() != 256) return;
        foreach (style_table[i]) style_table[i] = words[i];
        comparison.load(case_expected[index], good, why);
        check(good, why);
        ok = good;
    endtask

    // Clear the shadow styles, then write every nonzero word in bursts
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

    task automatic arm(input int frame);
        reg_write(REG_FRAME_NUMBER, 32'(frame));
        reg_write(REG_CONTROL, 32'h1);
    endtask

    task automatic send_list(input int frame, ref logic [63:0] words[$]);
        sender.body = words;
        sender.send_list(16'(frame));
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
    endtask

    // Output pin signature, which a masked upset must leave exactly as in the run without upsets
    longint unsigned signature = 64'hCBF29CE484222325;

    function automatic void mix(input longint unsigned value);
        signature = (signature ^ value) * 64'h0000_0100_0000_01B3;
    endfunction

    always @(tx_clk) mix({55'h0, tx_clk, tx_data});

    always @(posedge sram_clk) begin
        mix({36'h0, sram_a, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n, 4'h0});
        mix(sram_dq[63:0]);
        mix({56'h0, sram_dq[71:64]});
    end

    always @(output_invalid or status or qspi_io) begin
        mix(longint'($realtime * 1000.0));
        mix({55'h0, output_invalid, status, qspi_io});
    end

    // Upset schedule of the flop campaign: slot, copy and bit, in slot order
    int      schedule_slot[$], schedule_copy[$], schedule_bit[$];
    string   trace_in = "", trace_out = "";
    longint unsigned golden[$];
    int      trace_handle = 0;
    int      slot = -1, injected = 0, diverged_slot = -1, first_fail_slot = -1;
    event    campaign_start;

    `include "upset_table.svh"

    task automatic read_schedule(input string path, output bit ok);
        int handle, fields, slot_number, copy, position;
        ok = 1'b0;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("cannot open the upset schedule %s", path);
            return;
        end
        forever begin
            fields = $fscanf(handle, "%d %d %d\n", slot_number, copy, position);
            if (fields != 3) break;
            schedule_slot.push_back(slot_number);
            schedule_copy.push_back(copy);
            schedule_bit.push_back(position);
        end
        $fclose(handle);
        ok = 1'b1;
    endtask

    task automatic read_trace(input string path, output bit ok);
        int              handle;
        longint unsigned value;
        ok = 1'b0;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("cannot open the trace of the run without upsets %s", path);
            return;
        end
        while ($fscanf(handle, "%h\n", value) == 1) golden.push_back(value);
        $fclose(handle);
        ok = golden.size() > 0;
    endtask

    task automatic note_failure();
        if (first_fail_slot < 0) first_fail_slot = slot;
    endtask

    // Compare or record the signature every few slots
    task automatic checkpoint(input int index);
        if (trace_handle != 0) $fdisplay(trace_handle, "%016h", signature);
        if (trace_in == "" || diverged_slot >= 0) return;
        if (index >= golden.size()) begin
            $display("%t INJECT error: run longer than the trace without upsets (%0d checkpoints)", $realtime,
                     golden.size());
            diverged_slot = slot;
            return;
        end
        if (golden[index] != signature) begin
            diverged_slot = slot;
            $display("%t INJECT diverged slot=%0d checkpoint=%0d", $realtime, slot, index);
            finish_run();
        end
    endtask

    // Step the slots on the engine clock and upset the copies scheduled for each. A slot is longer than a cycle
    // of the slowest clock, so every upset must have been taken by the next slot.
    int   not_taken = 0;
    int   last_copies[$];

    initial begin : flop_campaign
        @(campaign_start);
        slot = 0;
        forever begin
            repeat (slot_cycles) @(negedge dut.clk_engine);
            foreach (last_copies[i])
                if (!upset_taken(last_copies[i])) begin
                    not_taken++;
                    $display("%t INJECT error: copy %0d did not take its upset", $realtime, last_copies[i]);
                    note_failure();
                end
            last_copies.delete();
            while (schedule_slot.size() > 0 && schedule_slot[0] == slot) begin
                upset_copy(schedule_copy[0], schedule_bit[0]);
                last_copies.push_back(schedule_copy[0]);
                injected++;
                void'(schedule_slot.pop_front());
                void'(schedule_copy.pop_front());
                void'(schedule_bit.pop_front());
            end
            if (slot % check_slots == 0) checkpoint(slot / check_slots);
            slot++;
        end
    end

    // Block RAM injectors, one in every ram72 instance
    bind ram72 ram_injector #(.BANKS(BANKS), .AW(AW), .WORDS(WORDS)) injector (
        .clk, .rst, .wr_en, .wr_addr, .rd_en, .rd_ready, .rd_bank, .rd_addr, .rd_valid, .rd_corrected,
        .rd_uncorrectable, .scrub_corrected, .scrub_uncorrectable, .state, .phase(8'(phase)), .scrub_void,
        .scrub_bank, .scrub_addr
    );

    int double_target = -1;

    function automatic bit rams_done();
        for (int k = 0; k < inject_control::rams; k++)
            if (!inject_control::done[k]) return 1'b0;
        return 1'b1;
    endfunction

    function automatic int ram_error_total();
        int total = 0;
        for (int k = 0; k < inject_control::rams; k++) total += inject_control::errors[k];
        return total;
    endfunction

    // What a double upset read in each RAM must do to the frame, after the documents: frame data ends the frame
    // invalid with cause 2, the counter RAM only counts, and the output link clears the frame's valid bit
    localparam int DATA_RAM = 0, COUNTER_RAM = 1, OUTPUT_RAM = 2;

    function automatic int ram_kind(input int k);
        string name;
        name = inject_control::path[k];
        for (int i = 0; i + 10 <= name.len(); i++)
            if (name.substr(i, i + 9) == ".counters.") return COUNTER_RAM;
        for (int i = 0; i + 13 <= name.len(); i++)
            if (name.substr(i, i + 12) == ".output_link.") return OUTPUT_RAM;
        return DATA_RAM;
    endfunction

    // One frame of the campaign
    int sram_bits_done = 0;
    bit sram_double_done = 1'b0;
    int double_frames_after = -1;

    task automatic run_frame(input int index, input int frame);
        bit          ok, expect_abort, double_run, detected, judge_counts;
        logic [31:0] counts_before[COUNTERS], counts_after[COUNTERS], value;
        int          flips, reads_before, scrubs_before, errors_before, reads, kind;
        begin_frame($sformatf("%0d %s", frame, case_name[index]));
        load_case(index, ok);
        if (!ok) begin
            end_frame();
            return;
        end
        write_styles();
        read_counters(counts_before);
        sram.start_log();
        sender.min_payload = 1;
        sender.max_payload = 256;
        sender.stall_max   = 16;
        flips              = 0;
        expect_abort       = 1'b0;
        judge_counts       = 1'b1;
        detected           = 1'b0;
        errors_before      = ram_error_total();

        // Command the double upset until the RAM has placed it
        double_run = campaign == CAMPAIGN_DOUBLE && double_target >= 0 && double_target < inject_control::rams;
        if (double_run) begin
            reads_before  = inject_control::read_uncorrectable[double_target];
            scrubs_before = inject_control::scrub_uncorrectable[double_target];
            if (!inject_control::placed[double_target]) inject_control::command[double_target] = 2;
        end

        if (campaign == CAMPAIGN_SRAM) begin
            // Store the list, flip bits in its words in the SRAM, then arm
            send_list(frame, list_body);
            sender.wait_sent();
            wait_status(bit_mask(STATUS_LIST_WAITING), bit_mask(STATUS_LIST_WAITING), 50000.0, ok, value);
            check(ok && sram.write_log.size() > 4, "list not stored");
            if (ok && sram.write_log.size() > 4) begin
                if (sram_bits_done < 72) begin
                    for (int word = 1; word < sram.write_log.size() - 1 && sram_bits_done < 72; word++) begin
                        sram.flip_bit(sram.write_log[word], sram_bits_done);
                        $display("%t SRAMREC bit=%0d address=%05h", $realtime, sram_bits_done,
                                 sram.write_log[word]);
                        sram_bits_done++;
                        flips++;
                    end
                end else if (!sram_double_done) begin
                    sram.flip_bit(sram.write_log[sram.write_log.size() / 2], 13);
                    sram.flip_bit(sram.write_log[sram.write_log.size() / 2], 58);
                    $display("%t SRAMREC double=13,58 address=%05h", $realtime,
                             sram.write_log[sram.write_log.size() / 2]);
                    sram_double_done = 1'b1;
                    expect_abort     = 1'b1;
                    detected         = 1'b1;
                end
            end
            arm(frame);
        end else begin
            arm(frame);
            send_list(frame, list_body);
        end

        // Judge the frame against the model; edges of a frame that ends invalid are not judged
        if (double_run) begin
            bit    pass;
            string why;
            comparison.check_frame(16'(frame), FRAME_ABORTED, 2, FRAME_TIMEOUT, pass, why);
            inject_control::command[double_target] = 0;
            reads    = inject_control::read_uncorrectable[double_target] - reads_before;
            detected = reads > 0 || inject_control::scrub_uncorrectable[double_target] != scrubs_before;
            kind     = ram_kind(double_target);
            check(comparison.end_seen, $sformatf("frame %0d: %s", frame, why));
            if (reads > 0 && kind == DATA_RAM) begin
                expect_abort = 1'b1;
                check(!comparison.end_word[16] && comparison.end_word[23:20] == 2,
                      $sformatf("frame %0d with an uncorrectable read ended with valid %0d cause %0d", frame,
                                comparison.end_word[16], comparison.end_word[23:20]));
            end else if (reads > 0 && kind == OUTPUT_RAM) begin
                // The engine does not see the output link's error, so its frame counters and STATUS are not judged
                judge_counts = 1'b0;
                check(!comparison.end_word[16], $sformatf("frame %0d with an uncorrectable output link word ended valid",
                                                          frame));
            end else begin
                // A double upset in the counter RAM may take a frame counter with it
                judge_counts = !(reads > 0 && kind == COUNTER_RAM);
                check(pass || why.len() >= 5 && why.substr(0, 4) == "frame", $sformatf("frame %0d: %s", frame, why));
                check(comparison.end_word[16] && comparison.end_word[23:20] == 0 &&
                      comparison.received == comparison.expected_count && comparison.expected_valid,
                      $sformatf("frame %0d ended with valid %0d cause %0d after %0d of %0d edges", frame,
                                comparison.end_word[16], comparison.end_word[23:20], comparison.received,
                                comparison.expected_count));
            end
            $display("%t DOUBLEREC ram=%0d placed=%0d reads=%0d detected=%0d frame_valid=%0d cause=%0d edges=%0d/%0d%s",
                     $realtime, double_target, inject_control::placed[double_target], reads, detected,
                     comparison.end_word[16], comparison.end_word[23:20], comparison.received,
                     comparison.expected_count, why.len() >= 5 && why.substr(0, 4) != "frame" ? {" ", why} : "");
            if (inject_control::placed[double_target] && double_frames_after < 0) double_frames_after = 0;
            else if (double_frames_after >= 0) double_frames_after++;
        end else begin
            bit    pass;
            string why;
            comparison.check_frame(16'(frame), expect_abort ? FRAME_ABORTED : FRAME_VALID, 2, FRAME_TIMEOUT,
                                   pass, why);
            check(pass, $sformatf("frame %0d: %s", frame, why));
        end
        if (judge_counts) check_done(!expect_abort, expect_abort ? 2 : 0);
        else begin
            wait_status(bit_mask(STATUS_DONE), bit_mask(STATUS_DONE), 100000.0, ok, value);
            check(ok, $sformatf("DONE not set, STATUS %h", value));
            $display("%t   STATUS %h: last frame valid %0d, abort cause %0d (not judged)", $realtime, value,
                     value[STATUS_LAST_VALID], value[15:12]);
            reg_write(REG_STATUS, bit_mask(STATUS_DONE));
        end

        // Counters
        read_counters(counts_after);
        if (judge_counts)
            check(counts_after[expect_abort ? FRAMES_ABORTED : FRAMES_VALID] ==
                  counts_before[expect_abort ? FRAMES_ABORTED : FRAMES_VALID] + 1,
                  "frame counter did not count the frame");
        check(counts_after[LAST_FRAME_EDGES] == comparison.received,
              $sformatf("LAST_FRAME_EDGES %0d, %0d edges received", counts_after[LAST_FRAME_EDGES], comparison.received));
        if (campaign == CAMPAIGN_SRAM && flips > 0)
            check(counts_after[CORRECTED_ERRORS] >= counts_before[CORRECTED_ERRORS] + flips,
                  $sformatf("CORRECTED_ERRORS up by %0d for %0d flipped words",
                            counts_after[CORRECTED_ERRORS] - counts_before[CORRECTED_ERRORS], flips));
        if (detected) begin
            check(counts_after[UNCORRECTABLE] > counts_before[UNCORRECTABLE], "UNCORRECTABLE_ERRORS did not count");
            reg_read(REG_STATUS, value);
            check(value[STATUS_UNCORRECTED], "STATUS uncorrectable error not set");
            check(status[2] === 1'b1, "status pin 2 (uncorrectable error) low");
            reg_write(REG_STATUS, bit_mask(STATUS_UNCORRECTED));
        end else if (campaign == CAMPAIGN_FLOPS) begin
            check(counts_after[CORRECTED_ERRORS] == counts_before[CORRECTED_ERRORS] &&
                  counts_after[UNCORRECTABLE] == counts_before[UNCORRECTABLE], "a memory error was counted");
        end
        check(ram_error_total() == errors_before, "a block RAM injector saw a wrong read result");
        $display("%t   counters: corrected %0d to %0d, uncorrectable %0d to %0d", $realtime,
                 counts_before[CORRECTED_ERRORS], counts_after[CORRECTED_ERRORS], counts_before[UNCORRECTABLE],
                 counts_after[UNCORRECTABLE]);
        end_frame();
    endtask

    // Skip most of the SRAM fill, which takes 10.5 ms. Clear the model to zero codewords, as the fill leaves it,
    // and move the fill address of all three copies close to its end through their upset hooks.
    task automatic skip_fill();
        logic [19:0] next, target;
        for (int address = 0; address < (1 << 20); address++) sram.memory[address] = '0;
        @(negedge dut.clk_sram);
        next   = dut.sram.fill_addr_next;
        target = 20'((1 << 20) - 64);
        if (next >= target) return;
        dut.sram.fill_addr_reg.copy0.upset_mask = next ^ target;
        dut.sram.fill_addr_reg.copy1.upset_mask = next ^ target;
        dut.sram.fill_addr_reg.copy2.upset_mask = next ^ target;
        @(negedge dut.clk_sram);
        if (dut.sram.fill_addr - target > 20'd2)
            $fatal(1, "INJECT error: SRAM fill address %0d after the jump to %0d", dut.sram.fill_addr, target);
        $display("%t INJECT fill moved from word %0d to %0d", $realtime, next, target);
    endtask

    // Decide whether the campaign has run its course
    int frames_after = 0;

    function automatic bit campaign_finished();
        if (frames_run < min_frames) return 1'b0;
        case (campaign)
            CAMPAIGN_FLOPS:  return slot > last_slot && frames_after >= 1;
            CAMPAIGN_RAMS:   return rams_done();
            CAMPAIGN_DOUBLE: return double_frames_after >= 1;
            default:         return sram_double_done;
        endcase
    endfunction

    task automatic finish_run();
        string verdict;
        if (trace_handle != 0) $fclose(trace_handle);
        verdict = diverged_slot >= 0 ? "diverged" : failed > 0 || not_taken > 0 ? "fail" : "pass";
        $display("%t INJECT summary campaign=%0d frames=%0d passed=%0d failed=%0d injected=%0d not_taken=%0d slots=%0d",
                 $realtime, campaign, frames_run, passed, failed, injected, not_taken, slot);
        $display("INJECT result %s diverged_slot=%0d first_fail_slot=%0d", verdict, diverged_slot,
                 first_fail_slot);
        $finish;
    endtask

    initial begin : test_plan
        bit    ok;
        string rest, name;
        int    comma, next_case, frame, double_ram, ram_plan, first_case;
        logic [31:0] value;
        $timeformat(-6, 3, " us", 13);
        void'($value$plusargs("campaign=%d", campaign));
        void'($value$plusargs("manifest=%s", manifest));
        void'($value$plusargs("cases=%s", case_plan));
        void'($value$plusargs("slot_cycles=%d", slot_cycles));
        void'($value$plusargs("check_slots=%d", check_slots));
        void'($value$plusargs("last_slot=%d", last_slot));
        void'($value$plusargs("max_frames=%d", max_frames));
        void'($value$plusargs("min_frames=%d", min_frames));
        void'($value$plusargs("limit_ms=%f", limit_ms));
        void'($value$plusargs("trace_in=%s", trace_in));
        void'($value$plusargs("trace_out=%s", trace_out));
        double_ram = 0;
        void'($value$plusargs("double_ram=%d", double_ram));

        sender.paused           = 1'b1;
        sender.base_ppm         = rx_ppm;
        sender.wander_ppm       = wander_ppm;
        sender.wander_period_ns = wander_period;
        receiver.status_scale   = 1.0 + (tx_ppm < 0.0 ? -tx_ppm : 0.0) * 1.0e-6 + wander_ppm * 1.0e-6;
        // Allow the 1 ps time precision on the launch window, which a change on its bound otherwise fails
        host.launch_min = 40.0 / (1.0 + (sys_ppm + wander_ppm) * 1.0e-6) - 0.001;
        host.launch_max = 60.0 * (1.0 + (sys_ppm < wander_ppm ? wander_ppm - sys_ppm : 0.0) * 1.0e-6);

        // Cases, schedule and trace
        read_manifest(manifest, ok);
        if (!ok) $fatal(1, "INJECT error: no cases in %s", manifest);
        rest = case_plan;
        while (rest.len() > 0) begin
            comma = -1;
            for (int i = 0; i < rest.len(); i++)
                if (rest[i] == ",") begin
                    comma = i;
                    break;
                end
            name = comma < 0 ? rest : rest.substr(0, comma - 1);
            rest = comma < 0 ? "" : rest.substr(comma + 1, rest.len() - 1);
            if (find_case(name) < 0) $fatal(1, "INJECT error: case %s is not in the manifest", name);
            chosen.push_back(name);
        end
        if (campaign == CAMPAIGN_FLOPS) begin
            if ($value$plusargs("schedule=%s", name)) begin
                read_schedule(name, ok);
                if (!ok) $fatal(1, "INJECT error: no schedule");
            end
            if (trace_in != "") begin
                read_trace(trace_in, ok);
                if (!ok) $fatal(1, "INJECT error: no trace in %s", trace_in);
            end
            if (trace_out != "") trace_handle = $fopen(trace_out, "w");
            if (last_slot < 0 && schedule_slot.size() > 0) last_slot = schedule_slot[$];
            $display("INJECT plan: %0d upsets over %0d slots of %0d engine cycles, %0d copies in the table",
                     schedule_slot.size(), last_slot + 1, slot_cycles, UPSET_COPIES);
        end
        void'($value$plusargs("sample_seed=%d", inject_control::sample_seed));
        ram_plan = 1;
        void'($value$plusargs("ram_plan=%d", ram_plan));

        // Device reset and the SRAM fill
        #2000;
        reset_n = 1'b1;
        $display("INJECT rams=%0d", inject_control::rams);
        for (int k = 0; k < inject_control::rams; k++)
            $display("INJECT ram %0d %s banks=%0d words=%0d", k, inject_control::path[k], inject_control::banks[k],
                     inject_control::words[k]);
        #20000;
        if (!$test$plusargs("full_fill")) skip_fill();
        sender.paused = 1'b0;
        -> sender.resumed;
        wait_status(bit_mask(STATUS_INPUT_UP), bit_mask(STATUS_INPUT_UP), FILL_TIME * (1.0 + 1.0e-3) + 200000.0, ok,
                    value);
        if (!ok) $fatal(1, "INJECT error: input link not up after the SRAM fill, STATUS %h", value);
        $display("%t INJECT start", $realtime);

        // Frames until the campaign is through
        if (campaign == CAMPAIGN_RAMS)
            for (int k = 0; k < inject_control::rams; k++) begin
                inject_control::done[k]    = 1'b0;
                inject_control::command[k] = ram_plan;
            end
        -> campaign_start;
        first_case    = 0;
        void'($value$plusargs("first_case=%d", first_case));
        next_case     = first_case % chosen.size();
        frame         = 1000;
        double_target = campaign == CAMPAIGN_DOUBLE ? double_ram : -1;
        while (!campaign_finished() && frames_run < max_frames) begin
            if (campaign == CAMPAIGN_FLOPS && slot > last_slot) frames_after++;
            run_frame(find_case(chosen[next_case]), frame);
            next_case = (next_case + 1) % chosen.size();
            frame++;
        end
        if (!campaign_finished()) begin
            $display("%t INJECT error: campaign not through after %0d frames", $realtime, frames_run);
            failed++;
        end
        finish_run();
    end

    // Give up at the time limit
    initial begin : time_limit
        #1.0;
        #(limit_ms * 1.0e6);
        $display("%t INJECT error: simulation time limit of %.1f ms", $realtime, limit_ms);
        failed++;
        note_failure();
        finish_run();
    end

endmodule
