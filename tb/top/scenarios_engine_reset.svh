// Loads that complete right after an engine reset

    // Completions taken by the engine and the alive toggles its link monitor sees; they only feed the log
    bind frame_ctrl list_header_probe #(.POINT(9)) completed_probe (
        .clk(clk), .seen(bufmsg_valid && bufmsg_ready && (bufmsg_kind == 3'd1 || bufmsg_kind == 3'd4))
    );
    bind frame_link_monitor list_header_probe #(.POINT(10)) alive_probe (.clk(clk), .seen(alive_pulse));

    // link_rx flips its alive toggle every 64 of its clocks, five times in 128 columns, so the toggles keep
    // one phase against a count of 128 columns. The write is moved through a whole toggle interval (640 ns)
    // against that count in 10 ns steps. The header column leaves the pins during the engine reset and
    // enters the link FIFO just after it, which link_rx allows because the reset does not reach it, so the
    // completion reaches the engine as early as the link can bring it.
    localparam int  ALIVE_COLUMNS      = 128;
    localparam real ENGINE_SHIFT_STEP  = 10.0;
    localparam real ENGINE_HEADER      = 290.0;
    localparam int  ENGINE_ROUNDS      = 64;
    localparam int  ENGINE_EARLY_MIN   = 16;
    localparam int  ENGINE_EARLY_LOADS = 2;
    localparam int  ENGINE_GLYPH_WORD  = 262000;

    // Write an engine reset `shift` ns after a column that starts a count of 128, and queue a one-packet list or
    // glyph load whose header column leaves the pins ENGINE_HEADER to ENGINE_HEADER + 25 ns after the write's
    // last rising edge
    task automatic send_after_engine_reset(input bit glyph, input real shift, input int frame, input int length,
                                           output realtime header_sent, output realtime last_rise);
        logic [63:0] header;
        realtime     write_length;
        int          columns;
        header = glyph ? {8'h47, 19'h0, 19'(length), 18'(ENGINE_GLYPH_WORD)} : {8'h4C, 20'h0, 20'(length), 16'(frame)};
        write_length = 27.0 * host.half_period;
        columns      = int'($ceil((shift + write_length + ENGINE_HEADER) / COLUMN_TIME)) - 3;

        // Start from an /A/, so that none delays the packet
        sender.push_align();
        sender.wait_sent();
        do @(sender.column_sent);
        while (sender.columns_sent % ALIVE_COLUMNS != 0);

        fork
            begin
                #(shift);
                reg_write(REG_RESET_CONTROL, bit_mask(3));
            end
            begin
                repeat (columns) @(sender.column_sent);
                #1;
                send_start_packet(glyph ? PACKET_GLYPH_START : PACKET_LIST_START, header, length, 1'b0);
                repeat (3) @(sender.column_sent);
                header_sent = $realtime;
            end
        join
        last_rise = host.last_rise;
    endtask

    task automatic scenario_list_after_engine_reset();
        logic [31:0] value, counters[COUNTERS];
        realtime     header_sent, last_rise, reset_end, completed, alive;
        bit          ok, glyph, early;
        int          frame, length, early_rounds, early_glyphs;
        string       round_name, kind, words;
        begin_test("list_after_engine_reset");
        load_case(find_case("joins"), ok);
        if (ok) write_styles();
        early_rounds = 0;
        early_glyphs = 0;

        for (int round = 0; round < ENGINE_ROUNDS && ok; round++) begin
            glyph      = round % 4 == 2;
            length     = glyph ? 1 + round / 4 % 2 : 1 + round % 2;
            frame      = 5800 + round;
            round_name = $sformatf("round %0d", round);
            probe_events.delete();

            // Reset the engine and send the load straight after it
            send_after_engine_reset(glyph, ENGINE_SHIFT_STEP * round, frame, length, header_sent, last_rise);
            wait_until(last_rise + 10000.0);

            // Judge from STATUS, the status pins and the counters, which the reset cleared
            reg_read(REG_STATUS, value);
            read_counters(counters);
            if (glyph)
                check(value[STATUS_LIBRARY] && !value[STATUS_LIST_WAITING],
                      $sformatf("%s: library not valid after a glyph load, or a list waiting, STATUS %h", round_name,
                                value));
            else
                check(value[STATUS_LIST_WAITING] && !value[STATUS_LIBRARY],
                      $sformatf("%s: list not waiting, or library valid, STATUS %h", round_name, value));
            check(value[STATUS_INPUT_UP] && status[0] === 1'b1,
                  $sformatf("%s: input link not up, STATUS %h, status pins %b", round_name, value, status));
            check(counters[LISTS_POISONED] == 0 && counters[LINK_LOSSES] == 0,
                  $sformatf("%s: LISTS_POISONED %0d and LINK_LOSSES %0d since the engine reset", round_name,
                            counters[LISTS_POISONED], counters[LINK_LOSSES]));

            // Log where the completion fell against the first alive toggle after the reset
            reset_end = probe_first(PROBE_ENGINE_END, last_rise);
            completed = probe_first(PROBE_COMPLETED, last_rise);
            alive     = reset_end < 0.0 ? -1.0 : probe_first(PROBE_ALIVE, reset_end);
            early     = reset_end >= 0.0 && completed >= 0.0 && alive >= 0.0 && completed < alive;
            if (early) early_rounds++;
            if (early && glyph) early_glyphs++;
            kind  = glyph ? "glyph load" : "list";
            words = length > 1 ? "words" : "word";
            $display("%t   %s: %s of %0d %s, reset end %.0f ns and header %.0f ns after the write, %s", $realtime,
                     round_name, kind, length, words, reset_end - last_rise, header_sent - last_rise,
                     $sformatf("completion %.0f ns and first alive toggle %.0f ns after the reset end, %s",
                               completed - reset_end, alive - reset_end, early ? "completion first" : "toggle first"));
        end
        $display("%t   %0d of %0d rounds completed before the first alive toggle, %0d of them glyph loads", $realtime,
                 early_rounds, ENGINE_ROUNDS, early_glyphs);
        check(early_rounds >= ENGINE_EARLY_MIN && early_glyphs >= ENGINE_EARLY_LOADS,
              $sformatf("only %0d rounds, %0d of them glyph loads, completed before the first alive toggle, %s",
                        early_rounds, early_glyphs,
                        $sformatf("at least %0d and %0d needed", ENGINE_EARLY_MIN, ENGINE_EARLY_LOADS)));

        // Render the last list, which leaves none waiting
        if (ok && value[STATUS_LIST_WAITING]) begin
            render_empty_list(5800 + ENGINE_ROUNDS - 1);
            check_valid_flag(1'b1);
        end
        library_loaded = 1'b0;
        end_test();
    endtask
