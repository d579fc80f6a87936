// Event and poison counts across domain resets

    // Compare one counter across a step
    task automatic check_count(input logic [31:0] earlier[COUNTERS], input logic [31:0] later[COUNTERS],
                               input int index, input int rise, input string step);
        check(later[index] == earlier[index] + 32'(rise),
              $sformatf("%s went from %0d to %0d over %s, expected a rise of %0d", counter_names[index],
                        earlier[index], later[index], step, rise));
    endtask

    // Queue a start packet of a header and count words, NOP up to a final END
    task automatic send_start_packet(input logic [7:0] kind, input logic [63:0] header, input int count,
                                     input bit bad_crc);
        sender.words.delete();
        sender.words.push_back(header);
        for (int i = 0; i < count; i++) sender.words.push_back(i == count - 1 ? {4'hF, 60'h0} : 64'h0);
        sender.send_packet(kind, 0, sender.words.size(), 32'h0, bad_crc);
    endtask

    // Wait for the input link to come up
    task automatic wait_input_up(input string step);
        bit          ok;
        logic [31:0] value;
        wait_status(bit_mask(STATUS_INPUT_UP), bit_mask(STATUS_INPUT_UP), 300000.0, ok, value);
        check(ok, $sformatf("input link not up again after %s, STATUS %h", step, value));
    endtask

    // A link_rx reset after a bad CRC. Two rounds find the link's event toggle at both values.
    task automatic scenario_crc_count_rx_reset();
        logic [31:0] counts_before[COUNTERS], counts_between[COUNTERS], counts_after[COUNTERS];
        realtime     reset_end;
        string       step;
        begin_test("crc_count_rx_reset");
        for (int round = 0; round < 2; round++) begin
            read_counters(counts_before);

            // Send a list packet with a bad CRC
            send_start_packet(PACKET_LIST_START, {8'h4C, 20'h0, 20'd8, 16'(4900 + round)}, 8, 1'b1);
            sender.wait_sent();
            #20000;
            read_counters(counts_between);
            step = $sformatf("the bad packet of round %0d", round);
            check_count(counts_before, counts_between, CRC_ERRORS, 1, step);
            check_count(counts_before, counts_between, LISTS_POISONED, 1, step);

            // Reset link_rx and wait for the link
            pulse_reset(0, reset_end);
            wait_until(reset_end + 2000.0);
            step = $sformatf("the link_rx reset of round %0d", round);
            wait_input_up(step);
            #10000;
            read_counters(counts_after);
            check_count(counts_between, counts_after, CRC_ERRORS, 0, step);
            check_count(counts_between, counts_after, SEQUENCE_GAPS, 0, step);
            check_count(counts_between, counts_after, LISTS_POISONED, 0, step);
            check_count(counts_between, counts_after, LINK_LOSSES, 1, step);
            $display("%t   round %0d: CRC_ERRORS %0d, %0d, %0d; LINK_LOSSES %0d, %0d", $realtime, round,
                     counts_before[CRC_ERRORS], counts_between[CRC_ERRORS], counts_after[CRC_ERRORS],
                     counts_between[LINK_LOSSES], counts_after[LINK_LOSSES]);
        end
        end_test();
    endtask

    // A loss of the RX PLL lock after a sequence gap, in two rounds
    task automatic scenario_gap_count_pll_loss();
        logic [31:0] counts_before[COUNTERS], counts_between[COUNTERS], counts_after[COUNTERS], value;
        string       step;
        begin_test("gap_count_pll_loss");
        for (int round = 0; round < 2; round++) begin
            read_counters(counts_before);

            // Skip a number before the second packet
            sender.body.delete();
            for (int i = 0; i < 24; i++) sender.body.push_back(64'h0);
            stream_shape(8, 8, 0);
            sender.gap_packet = 1;
            sender.send_list(16'(4910 + round));
            sender.wait_sent();
            #20000;
            read_counters(counts_between);
            step = $sformatf("the list with a gap of round %0d", round);
            check_count(counts_before, counts_between, SEQUENCE_GAPS, 1, step);
            check_count(counts_before, counts_between, LISTS_POISONED, 1, step);

            // Stop rx_clk for 20 us
            fork
                sender.stop_clock(20000.0);
            join_none
            #15000;
            reg_read(REG_STATUS, value);
            check(!value[STATUS_INPUT_UP], $sformatf("round %0d: input link up with rx_clk stopped, STATUS %h", round,
                                                     value));
            step = $sformatf("the loss of the RX PLL lock of round %0d", round);
            wait_input_up(step);
            #10000;
            read_counters(counts_after);
            check_count(counts_between, counts_after, SEQUENCE_GAPS, 0, step);
            check_count(counts_between, counts_after, CRC_ERRORS, 0, step);
            check_count(counts_between, counts_after, LISTS_POISONED, 0, step);
            check_count(counts_between, counts_after, LINK_LOSSES, 1, step);
            $display("%t   round %0d: SEQUENCE_GAPS %0d, %0d, %0d; LINK_LOSSES %0d, %0d", $realtime, round,
                     counts_before[SEQUENCE_GAPS], counts_between[SEQUENCE_GAPS], counts_after[SEQUENCE_GAPS],
                     counts_between[LINK_LOSSES], counts_after[LINK_LOSSES]);
        end
        stream_shape(1, 256, 0);
        end_test();
    endtask

    // Flip bits of one output buffer word through the simulation-only hook of its ram72
    task automatic upset_output_buffer(input int address, input logic [71:0] mask);
        dut.output_link.core.buffer.inject_bank    = 0;
        dut.output_link.core.buffer.inject_word    = 0;
        dut.output_link.core.buffer.inject_address = address;
        dut.output_link.core.buffer.inject_mask    = mask;
        dut.output_link.core.buffer.inject_request = 1'b1;
        #50;
    endtask

    // Output buffer error counts across a link_tx reset, in two rounds
    task automatic scenario_buffer_count_tx_reset();
        logic [31:0] counts_before[COUNTERS], counts_between[COUNTERS], counts_after[COUNTERS];
        logic [71:0] single_mask, double_mask;
        int          single_word, double_word;
        realtime     deadline, reset_end;
        bit          restored;
        string       step;
        begin_test("buffer_count_tx_reset");
        for (int round = 0; round < 2; round++) begin
            read_counters(counts_before);

            // Upset words above the 256 that the packer uses, which nothing overwrites. The scrubber reports each
            // once a pass, and the double upset is undone as soon as it is counted, or it would count every 41 us.
            single_word = 300 + 97 * round;
            double_word = 700 + 61 * round;
            single_mask = 72'h1 << (11 + 20 * round);
            double_mask = (72'h1 << (5 + round)) | (72'h1 << (40 + round));
            upset_output_buffer(single_word, single_mask);
            upset_output_buffer(double_word, double_mask);
            $display("%t   round %0d: output buffer word %0d upset once and word %0d twice", $realtime, round,
                     single_word, double_word);

            // Poll for both reports
            restored = 1'b0;
            deadline = $realtime + 150000.0;
            do begin
                #2000;
                host.read_burst(REG_COUNTERS + 16'(CORRECTED_ERRORS), 2);
                if (!restored && host.burst[1] != counts_before[UNCORRECTABLE]) begin
                    upset_output_buffer(double_word, double_mask);
                    restored = 1'b1;
                end
            end while ((!restored || host.burst[0] == counts_before[CORRECTED_ERRORS]) && $realtime < deadline);
            if (!restored) upset_output_buffer(double_word, double_mask);
            check(restored, $sformatf("round %0d: no uncorrectable output buffer word counted within 150 us", round));

            // Count both after another pass
            #100000;
            read_counters(counts_between);
            step = $sformatf("the buffer upsets of round %0d", round);
            check_count(counts_before, counts_between, CORRECTED_ERRORS, 1, step);
            check_count(counts_before, counts_between, UNCORRECTABLE, 1, step);

            // Reset link_tx while idle
            receiver.tolerate = 1'b1;
            receiver.restart_sequence();
            pulse_reset(1, reset_end);
            wait_until(reset_end + 20000.0);
            receiver.tolerate = 1'b0;
            read_counters(counts_after);
            step = $sformatf("the link_tx reset of round %0d", round);
            check_count(counts_between, counts_after, CORRECTED_ERRORS, 0, step);
            check_count(counts_between, counts_after, UNCORRECTABLE, 0, step);
            check_count(counts_between, counts_after, LINK_LOSSES, 0, step);
            $display("%t   round %0d: CORRECTED_ERRORS %0d, %0d, %0d; UNCORRECTABLE_ERRORS %0d, %0d, %0d", $realtime,
                     round, counts_before[CORRECTED_ERRORS], counts_between[CORRECTED_ERRORS],
                     counts_after[CORRECTED_ERRORS], counts_before[UNCORRECTABLE], counts_between[UNCORRECTABLE],
                     counts_after[UNCORRECTABLE]);
        end

        // Clear the uncorrectable flag
        reg_write(REG_STATUS, bit_mask(STATUS_UNCORRECTED));
        end_test();
    endtask

    // Render a waiting NOP list as an empty frame, so that no list is left waiting
    task automatic render_empty_list(input int frame);
        comparison.expected.delete();
        comparison.expected_count = 0;
        comparison.expected_valid = 1'b1;
        arm(frame);
        expect_frame(frame, FRAME_VALID, 0, FRAME_TIMEOUT);
        check_done(1'b1, 0);
        $display("%t   list of frame %0d rendered as an empty frame", $realtime, frame);
    endtask

    // Lists ending around the end of an sram reset. The write's last rising edge comes 27 half periods after
    // the select, and the sram domain leaves reset 380 to 420 ns after that edge.
    localparam real COLUMN_TIME    = 25.0;
    localparam real SRAM_PULSE_END = 400.0;

    task automatic scenario_poison_at_sram_reset();
        logic [31:0] counts_before[COUNTERS], counts_after[COUNTERS], value;
        realtime     write_start, target, last_column, offset;
        int          length, frame, completed;
        bit          waiting;
        begin_test("poison_at_sram_reset");

        // Send one list clear of any reset
        read_counters(counts_before);
        send_start_packet(PACKET_LIST_START, {8'h4C, 20'h0, 20'd20, 16'd4959}, 20, 1'b0);
        sender.wait_sent();
        #30000;
        reg_read(REG_STATUS, value);
        check(value[STATUS_LIST_WAITING], $sformatf("list sent with no reset near it not waiting, STATUS %h", value));
        read_counters(counts_after);
        check_count(counts_before, counts_after, LISTS_POISONED, 0, "a list sent with no reset near it");
        if (value[STATUS_LIST_WAITING]) render_empty_list(4959);

        completed = 0;
        for (int trial = 0; trial < 8; trial++) begin
            frame  = 4960 + trial;
            length = 10 + 20 * ((3 * trial) % 8) / 7;
            offset = -400.0 + 500.0 * trial / 7.0;
            read_counters(counts_before);

            // Send an /A/ now, so that none delays the timed packet
            sender.push_align();
            write_start = $realtime;
            target      = write_start + 27.0 * host.half_period + SRAM_PULSE_END + offset;
            fork
                reg_write(REG_RESET_CONTROL, bit_mask(2));
                begin
                    wait_until(target - (length + 6.5) * COLUMN_TIME);
                    @(sender.column_sent);
                    #1;
                    send_start_packet(PACKET_LIST_START, {8'h4C, 20'h0, 20'(length), 16'(frame)}, length, 1'b0);
                    sender.wait_sent();
                    @(sender.column_sent);
                    last_column = $realtime;
                end
            join
            $display("%t   trial %0d: list of %0d words, last column %.0f ns from the end of the reset", $realtime,
                     trial, length, last_column - (host.last_rise + SRAM_PULSE_END));

            // Judge completion from STATUS
            #30000;
            reg_read(REG_STATUS, value);
            waiting = value[STATUS_LIST_WAITING];
            read_counters(counts_after);
            check_count(counts_before, counts_after, LISTS_DROPPED, 0, $sformatf("trial %0d", trial));
            if (waiting) begin
                completed++;
                check_count(counts_before, counts_after, LISTS_POISONED, 0,
                            $sformatf("trial %0d, whose list completed", trial));
                render_empty_list(frame);
            end else
                check_count(counts_before, counts_after, LISTS_POISONED, 1,
                            $sformatf("trial %0d, whose list did not complete", trial));
        end
        $display("%t   %0d of 8 lists completed", $realtime, completed);
        end_test();
    endtask

    // Start packets with headers out of range
    task automatic scenario_poison_bad_headers();
        logic [31:0] counts_before[COUNTERS], counts_after[COUNTERS], value;
        logic [63:0] headers[6];
        logic [7:0]  kinds[6];
        string       names[6];
        headers = '{
            {8'h4D, 20'h0, 20'd5, 16'd4970},
            {8'h4C, 20'h0, 20'd0, 16'd4971},
            {8'h4C, 20'h0, 20'd262144, 16'd4972},
            {8'h4C, 20'h01000, 20'd5, 16'd4973},
            {8'h47, 19'h0, 19'd10, 18'd262140},
            {8'h47, 19'h0, 19'd0, 18'd0}
        };
        kinds = '{PACKET_LIST_START, PACKET_LIST_START, PACKET_LIST_START, PACKET_LIST_START, PACKET_GLYPH_START,
                  PACKET_GLYPH_START};
        names = '{"list marker 0x4D", "list length 0", "list length 262,144", "list header bit 48",
                  "glyph load of 10 words at 262,140", "glyph load of 0 words"};
        begin_test("poison_bad_headers");
        for (int item = 0; item < 6; item++) begin
            read_counters(counts_before);
            send_start_packet(kinds[item], headers[item], 5, 1'b0);
            sender.wait_sent();
            #20000;
            reg_read(REG_STATUS, value);
            check(!value[STATUS_LIST_WAITING], $sformatf("%s: a list waits, STATUS %h", names[item], value));
            if (value[STATUS_LIST_WAITING]) render_empty_list(int'(headers[item][15:0]));
            read_counters(counts_after);
            check_count(counts_before, counts_after, LISTS_POISONED, 1, names[item]);
            check_count(counts_before, counts_after, CRC_ERRORS, 0, names[item]);
            check_count(counts_before, counts_after, SEQUENCE_GAPS, 0, names[item]);
            $display("%t   %s: LISTS_POISONED %0d, %0d", $realtime, names[item], counts_before[LISTS_POISONED],
                     counts_after[LISTS_POISONED]);

            // Reload the library later if a refused load left it invalid
            if (!value[STATUS_LIBRARY]) library_loaded = 1'b0;
        end
        end_test();
    endtask
