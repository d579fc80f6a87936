// Lists lost at an sram or link_rx reset after an engine reset

    // Probe points, in the input link, the SRAM controller and the engine; they only feed the log
    localparam int PROBE_OFFERED      = 0;
    localparam int PROBE_PUSHED       = 1;
    localparam int PROBE_TAKEN        = 2;
    localparam int PROBE_REQUESTED    = 3;
    localparam int PROBE_GRANTED      = 4;
    localparam int PROBE_RX_RESET     = 5;
    localparam int PROBE_SRAM_RESET   = 6;
    localparam int PROBE_ENGINE_RESET = 7;
    localparam int PROBE_ENGINE_END   = 8;
    localparam int PROBE_COMPLETED    = 9;
    localparam int PROBE_ALIVE        = 10;

    // Keep every point's events in one queue, because Verilator keeps only the last push_back into an element
    // of an array of queues
    typedef struct {
        int      point;
        realtime when;
    } probe_event_t;

    probe_event_t probe_events[$];

    function automatic void probe_note(input int point, input realtime when);
        probe_events.push_back('{point, when});
    endfunction

    // List headers (tag 0) offered to and taken by the link FIFO, taken by the SRAM controller, list requests
    // (kind 0) taken by the engine, grants taken by the SRAM controller, and the three domain resets
    bind link_rx_core list_header_probe #(.POINT(0)) offered_probe (.clk(clk), .seen(push_valid && push_tag == 3'd0));
    bind link_rx_core list_header_probe #(.POINT(1)) pushed_probe (.clk(clk), .seen(header_event));
    bind sram_ctrl list_header_probe #(.POINT(2)) taken_probe (.clk(clk), .seen(word_load && rx_word_tag == 3'd0));
    bind sram_ctrl list_header_probe #(.POINT(3)) requested_probe (
        .clk(clk_engine), .seen(bufmsg_valid && bufmsg_ready && bufmsg_kind == 3'd0)
    );
    bind sram_ctrl list_header_probe #(.POINT(4)) granted_probe (.clk(clk), .seen(grant_take));
    bind link_rx_core list_header_probe #(.POINT(5)) rx_reset_probe (.clk(rst), .seen(1'b1));
    bind sram_ctrl list_header_probe #(.POINT(6)) sram_reset_probe (.clk(rst), .seen(1'b1));
    bind sram_ctrl list_header_probe #(.POINT(7)) engine_reset_probe (.clk(rst_engine), .seen(1'b1));
    bind sram_ctrl list_header_probe #(.POINT(8)) engine_end_probe (.clk(!rst_engine), .seen(1'b1));

    function automatic realtime probe_first(input int point, input realtime from);
        foreach (probe_events[i])
            if (probe_events[i].point == point && probe_events[i].when >= from) return probe_events[i].when;
        return -1.0;
    endfunction

    localparam int PLACE_BEFORE    = 0;
    localparam int PLACE_OFFERED   = 1;
    localparam int PLACE_FIFO      = 2;
    localparam int PLACE_BUFFER    = 3;
    localparam int PLACE_REQUESTED = 4;
    localparam int PLACE_OTHER     = 5;
    localparam int PLACES          = 6;

    string place_names[PLACES] = '{"ahead of the FIFO", "offered to the FIFO", "in the FIFO", "in the word buffer",
                                   "requested", "clear of the reset"};

    // Place of a header sent after `since` when a reset asserts at `reset`
    function automatic int header_place(input realtime since, input realtime reset);
        realtime offered, pushed, taken, requested;
        offered   = probe_first(PROBE_OFFERED, since);
        pushed    = probe_first(PROBE_PUSHED, since);
        taken     = probe_first(PROBE_TAKEN, since);
        requested = probe_first(PROBE_REQUESTED, since);
        if (reset < 0.0) return PLACE_OTHER;
        if (pushed < 0.0 || pushed > reset) return offered >= 0.0 && offered <= reset ? PLACE_OFFERED : PLACE_BEFORE;
        if (taken < 0.0 || taken > reset) return PLACE_FIFO;
        if (requested < 0.0 || requested > reset) return PLACE_BUFFER;
        return PLACE_REQUESTED;
    endfunction

    // Place of a header sent after `since` over an engine reset: pushed before its end and taken after its
    // start, or taken before its start and granted after it
    function automatic int header_place_engine(input realtime since);
        realtime start, finish, pushed, taken, granted;
        start   = probe_first(PROBE_ENGINE_RESET, since);
        finish  = probe_first(PROBE_ENGINE_END, start);
        pushed  = probe_first(PROBE_PUSHED, since);
        taken   = probe_first(PROBE_TAKEN, since);
        granted = probe_first(PROBE_GRANTED, taken);
        if (start < 0.0 || finish < 0.0 || pushed < 0.0 || taken < 0.0) return PLACE_OTHER;
        if (pushed < finish && taken > start) return PLACE_FIFO;
        if (taken < start && (granted < 0.0 || granted > start)) return PLACE_BUFFER;
        return PLACE_OTHER;
    endfunction

    // Send a list in one packet with the RESET_CONTROL write of a domain, so that its header column leaves the
    // pins `offset` ns after the write's last rising edge. The packet goes out at a column boundary, and the
    // write starts a fraction of a column after one, which places the two to the nanosecond.
    task automatic send_list_at_reset(input int domain, input real offset, input int frame, input int length,
                                      output realtime header_sent, output realtime queued);
        realtime write_length;
        int      columns;
        real     delay;
        sender.push_align();
        sender.wait_sent();
        @(sender.column_sent);
        write_length = 27.0 * host.half_period;
        columns      = int'($ceil((offset + write_length) / COLUMN_TIME)) - 3;
        delay        = (columns + 3) * COLUMN_TIME - write_length - offset;
        fork
            begin
                #(delay);
                reg_write(REG_RESET_CONTROL, bit_mask(domain));
            end
            begin
                repeat (columns) @(sender.column_sent);
                #1;
                queued = $realtime;
                sender.words.delete();
                sender.words.push_back({8'h4C, 20'h0, 20'(length), 16'(frame)});
                for (int i = 0; i < length; i++) sender.words.push_back(i == length - 1 ? {4'hF, 60'h0} : 64'h0);
                sender.send_packet(PACKET_LIST_START, 0, length + 1, 32'h0, 1'b0);
                repeat (3) @(sender.column_sent);
                header_sent = $realtime;
            end
        join
    endtask

    // Read LISTS_DROPPED and LISTS_POISONED in one burst
    task automatic read_list_counts(output logic [31:0] dropped, output logic [31:0] poisoned);
        host.read_burst(REG_COUNTERS + 16'(LISTS_DROPPED), 2);
        dropped  = host.burst[0];
        poisoned = host.burst[1];
    endtask

    // Header offsets from the write's last rising edge (ns). A reset asserts 60 to 80 ns after that edge and
    // holds 320 ns. A header enters the link FIFO about 150 ns after it leaves the pins and leaves it 30 ns
    // later. A header that a link_rx reset meets ahead of the header check is not a list yet, so that sweep is
    // finer and ends where every header is in the FIFO by the time the reset asserts.
    localparam real LOST_B_FIFO       = 100.0;
    localparam real LOST_B_BUFFER     = -170.0;
    localparam real LOST_C_SRAM       = -200.0;
    localparam real LOST_STEP_SRAM    = 10.0;
    localparam real LOST_C_LINK_RX    = -135.0;
    localparam real LOST_STEP_LINK_RX = 2.5;
    localparam int  LOST_STEPS        = 16;

    // List B completes across an engine reset, then list C meets a reset of link_rx (domain 0) or sram (2)
    task automatic scenario_lost_list(input string name, input int domain, input real first_offset,
                                      input real offset_step);
        logic [31:0] value, dropped_before, poisoned_before, dropped_after, poisoned_after;
        realtime     header_b, header_c, queued_b, queued_c, rise_b, rise_c, reset_at, reset_end;
        real         offset;
        int          frame, length, place_b, place_c, completed, lost;
        int          hits[PLACES][PLACES], misses[PLACES][PLACES];
        bit          ok, waiting;
        string       trial;
        begin_test(name);
        completed = 0;
        lost      = 0;
        foreach (hits[i, j]) begin
            hits[i][j]   = 0;
            misses[i][j] = 0;
        end

        // Wait up to 100 us, so that the seed moves sys_refclk against rx_clk before the first trial
        #($urandom_range(100) * 1000.0);
        for (int variant = 0; variant < 2; variant++)
            for (int step = 0; step < LOST_STEPS; step++) begin
                trial  = $sformatf("trial %0d.%0d", variant, step);
                frame  = 5100 + 100 * domain + 2 * (LOST_STEPS * variant + step);
                length = 10 + (7 * step) % 21;
                offset = first_offset + offset_step * step;
                probe_events.delete();

                // Reset the engine with the header of list B in the FIFO or the word buffer
                send_list_at_reset(3, variant == 0 ? LOST_B_FIFO : LOST_B_BUFFER, frame, 11, header_b, queued_b);
                rise_b = host.last_rise;
                wait_until(rise_b + 1500.0);
                wait_status(bit_mask(STATUS_LIST_WAITING), bit_mask(STATUS_LIST_WAITING), 30000.0, ok, value);
                check(ok, $sformatf("%s: list B not waiting after the engine reset, STATUS %h", trial, value));
                read_list_counts(dropped_before, poisoned_before);
                place_b = header_place_engine(queued_b);

                // Reset link_rx or sram with list C on its way in
                send_list_at_reset(domain, offset, frame + 1, length, header_c, queued_c);
                rise_c    = host.last_rise;
                reset_end = rise_c + RESET_END;
                if (domain == 0) begin
                    sender.wait_sent();
                    wait_until(reset_end);
                    sender.push_fill(16);
                    sender.push_align();
                    wait_input_up(trial);
                end else
                    wait_until(rise_c + 1000.0);
                reg_read(REG_STATUS, value);
                read_list_counts(dropped_after, poisoned_after);
                reset_at = probe_first(domain == 0 ? PROBE_RX_RESET : PROBE_SRAM_RESET, queued_c);
                place_c  = header_place(queued_c, reset_at);

                // Judge from STATUS and the two counters. A link loss drops the waiting list uncounted.
                waiting = value[STATUS_LIST_WAITING];
                check(waiting == (domain != 0), $sformatf("%s: list waiting %0d after the %s reset, STATUS %h",
                                                          trial, waiting, domain == 0 ? "link_rx" : "sram", value));
                hits[place_b][place_c]++;
                if (dropped_after == dropped_before + 1 && poisoned_after == poisoned_before)
                    completed++;
                else if (dropped_after == dropped_before && poisoned_after == poisoned_before + 1)
                    lost++;
                else begin
                    misses[place_b][place_c]++;
                    check(1'b0, $sformatf("%s: LISTS_DROPPED rose by %0d and LISTS_POISONED by %0d, %s",
                                          trial, dropped_after - dropped_before, poisoned_after - poisoned_before,
                                          "expected 1 and 0 or 0 and 1"));
                end
                $display("%t   %s: B at %.0f ns, %s; C of %0d words at %.1f ns, reset at %.0f ns, %s; %s %0d, %0d",
                         $realtime, trial, header_b - rise_b, place_names[place_b], length, header_c - rise_c,
                         reset_at - rise_c, place_names[place_c], "dropped and poisoned up by",
                         dropped_after - dropped_before, poisoned_after - poisoned_before);
            end

        // Report the places that the trials hit
        foreach (hits[b, c])
            if (hits[b][c] > 0)
                $display("%t   B %s at the engine reset, C %s: %0d trials, %0d failed", $realtime,
                         place_names[b], place_names[c], hits[b][c], misses[b][c]);
        $display("%t   %0d lists completed, %0d lost", $realtime, completed, lost);

        // Leave no list waiting
        pulse_reset(3, reset_end);
        wait_until(reset_end);
        library_loaded = 1'b0;
        end_test();
    endtask
