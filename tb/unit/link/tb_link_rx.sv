// Input link testbench

module tb_link_rx;

    `include "check.svh"

    // Record tags
    localparam logic [2:0] LIST_HDR = 3'd0, LIST_WORD = 3'd1, LIST_DONE = 3'd2;
    localparam logic [2:0] GLYPH_HDR = 3'd3, GLYPH_WORD = 3'd4, GLYPH_DONE = 3'd5, POISON = 3'd6;

    logic        rst_in = 1, rst_device_in = 1;
    logic        rx_clk;
    logic [7:0]  rx_data;
    logic        sram_clk = 0, sram_rst = 1;
    logic        word_valid, word_ready = 0;
    logic [2:0]  word_tag;
    logic [71:0] word_code;
    logic        pll_locked, lanes_aligned, link_up;
    logic        alive_toggle, crc_error_toggle, sequence_gap_toggle, refused_toggle, header_toggle, rst_out;

    link_source source (.clk_out(rx_clk), .data_out(rx_data));

    link_rx #(.FIFO_DEPTH(16)) dut (.*);

    // Run the sram clock 150 ppm away from the link
    always #(5.0 * (1.0 - 150.0e-6)) sram_clk = ~sram_clk;

    // Decode the records the way the sram side would
    logic [63:0] word_data;
    logic        word_corrected, word_uncorrectable;
    logic [7:0]  word_syndrome;

    secded_dec check_decoder (.code(word_code), .data(word_data), .corrected(word_corrected),
                              .uncorrectable(word_uncorrectable), .syndrome(word_syndrome));

    // Words carry their list or load number and index, so order and gaps are visible
    function automatic logic [63:0] content(input int stream, input int index);
        return {16'hD1C0 ^ 16'(stream), 16'(stream), 32'(index)};
    endfunction

    // Model of the sram side
    int  open_stream = -1, open_kind = 0, next_index = 0, open_length = 0;
    bit  stream_broken = 0;
    int  completed [$], poisoned [$];
    int  records = 0, headers_seen = 0, stall_percent = 20;

    always @(posedge sram_clk) begin
        if (word_valid && word_ready) begin
            records++;
            check(!word_uncorrectable && !word_corrected && word_syndrome == 0, "record codeword is clean");
            case (word_tag)
                LIST_HDR, GLYPH_HDR: begin
                    check(open_stream < 0, $sformatf("header %h while stream %0d open", word_data, open_stream));
                    open_kind     = (word_tag == LIST_HDR) ? 1 : 2;
                    open_stream   = int'(word_data[15:0]);
                    open_length   = (word_tag == LIST_HDR) ? int'(word_data[35:16]) : int'(word_data[36:18]);
                    if (word_tag == GLYPH_HDR) open_stream = 1000 + int'(word_data[17:0]) / 64;
                    next_index    = 0;
                    stream_broken = 0;
                    headers_seen++;
                end
                LIST_WORD, GLYPH_WORD: begin
                    check(open_stream >= 0 && (word_tag == LIST_WORD) == (open_kind == 1),
                          $sformatf("word %h with no matching open stream", word_data));
                    if (word_data != content(open_stream, next_index)) stream_broken = 1;
                    next_index = int'(word_data[31:0]) + 1;
                end
                LIST_DONE, GLYPH_DONE: begin
                    check(open_stream >= 0 && !stream_broken && next_index == open_length &&
                          (word_tag == LIST_DONE) == (open_kind == 1),
                          $sformatf("stream %0d completes whole: %0d of %0d words, broken %0d",
                                    open_stream, next_index, open_length, stream_broken));
                    completed.push_back(open_stream);
                    open_stream = -1;
                end
                POISON: begin
                    if (open_stream >= 0) poisoned.push_back(open_stream);
                    open_stream = -1;
                end
                default: check(0, $sformatf("unknown tag %0d", word_tag));
            endcase
        end
        word_ready <= $urandom_range(99) >= stall_percent;
        if (sram_rst) open_stream = -1;
    end

    // Count event flips, and any flip of the CRC or sequence toggle while the link_rx domain is in reset. The
    // header and refusal toggles may still report a decision taken before the reset.
    int crc_flips = 0, gap_flips = 0, refused_flips = 0, header_flips = 0, reset_flips = 0;
    always @(crc_error_toggle) if (!rst_device_in) crc_flips++;
    always @(sequence_gap_toggle) if (!rst_device_in) gap_flips++;
    always @(refused_toggle) if (!rst_device_in) refused_flips++;
    always @(header_toggle) if (!rst_device_in) header_flips++;
    always @(crc_error_toggle, sequence_gap_toggle)
        if (rst_out && !rst_device_in) reset_flips++;

    // Watch the parser's registered header pushes and refusals, each of which must flip exactly one toggle
    int      offers = 0, parser_refusals = 0;
    realtime offer_time = 0.0, refusal_time = 0.0;

    always @(posedge dut.core.header_offered) begin
        offers++;
        offer_time = $realtime;
    end

    always @(posedge dut.core.header_refused) begin
        parser_refusals++;
        refusal_time = $realtime;
    end

    // Reset the sram domain for 16 reg clocks (320 ns), the shortest domain reset
    task automatic sram_reset_pulse();
        @(negedge sram_clk);
        sram_rst = 1;
        #320;
        sram_rst = 0;
    endtask

    // Send a list or glyph load as packets of up to 200 words
    logic [15:0] sequence_number = 16'd500;

    typedef struct {
        bit bad_crc_packet_1;
        bit skip_sequence_before_2;
        bit extra_word;
        bit extra_column_packet_1;
        bit wrong_marker;
        int drop_packet;
        int cut_after;
        int sram_reset_after;
    } damage_t;

    task automatic send_stream(input bit glyph, input int stream, input int length, input damage_t damage);
        logic [63:0] payload [$];
        int          index, packet;
        logic [63:0] header;
        if (glyph) header = {8'h47, 19'd0, 19'(length), 18'((stream - 1000) * 64)};
        else       header = {8'h4C, 20'd0, 20'(length), 16'(stream)};
        if (damage.wrong_marker) header[63:56] = 8'h4D;
        payload.push_back(header);
        index  = 0;
        packet = 0;
        while (index < length + (damage.extra_word ? 1 : 0)) begin
            payload.push_back(content(stream, index));
            index++;
            if (payload.size() == 200 || index == length + (damage.extra_word ? 1 : 0)) begin
                if (damage.skip_sequence_before_2 && packet == 2) sequence_number++;
                if (packet != damage.drop_packet && !(damage.cut_after >= 0 && packet > damage.cut_after))
                    source.send_packet(packet == 0 ? (glyph ? 8'h03 : 8'h01) : (glyph ? 8'h04 : 8'h02),
                                       sequence_number, payload,
                                       damage.bad_crc_packet_1 && packet == 1,
                                       damage.extra_column_packet_1 && packet == 1);
                if (!(damage.cut_after >= 0 && packet > damage.cut_after)) sequence_number++;
                // Reset the sram domain while the link is idle between two packets of the list
                if (packet == damage.sram_reset_after) begin
                    while (source.columns.size() > 0) #100;
                    #1000;
                    sram_reset_pulse();
                    #1000;
                end
                packet++;
                payload.delete();
            end
        end
    endtask

    task automatic wait_sent();
        while (source.columns.size() > 0) #100;
        #2000;
    endtask

    function automatic bit listed(input int queue_of [$], input int stream);
        foreach (queue_of[i]) if (queue_of[i] == stream) return 1;
        return 0;
    endfunction

    damage_t clean = '{0, 0, 0, 0, 0, -1, -1, -1};

    // Send one short list right after an even column boundary and reset link_rx or sram a given time later, or
    // not at all for a negative delay. A wrong marker makes the parser refuse the header. Count the headers
    // that the parser pushed or refused, and the flips of the header and refusal toggles.
    task automatic reset_near_header(input bit link_reset, input bit refused, input realtime delay, input int stream,
                                     output realtime start, output realtime moment, output int pushed,
                                     output int parser_refused, output int flipped);
        damage_t damage;
        int      column, offers_before, refusals_before, flips_before;

        wait_sent();
        wait (link_up);
        column = source.columns_sent;
        wait (source.columns_sent != column && source.columns_sent % 2 == 0);
        start           = $realtime;
        moment          = -1.0;
        offers_before   = offers;
        refusals_before = parser_refusals;
        flips_before    = header_flips + refused_flips;

        damage              = clean;
        damage.wrong_marker = refused;
        send_stream(0, stream, 3, damage);
        if (delay >= 0.0) begin
            #(start + delay - $realtime);
            moment = $realtime;
            if (link_reset) rst_in = 1;
            else            sram_rst = 1;
            #320;
            rst_in   = 0;
            sram_rst = 0;
        end
        wait_sent();
        wait (link_up);
        #3000;
        pushed         = offers - offers_before;
        parser_refused = parser_refusals - refusals_before;
        flipped        = header_flips + refused_flips - flips_before;
    endtask

    // Sweep one kind of reset over the clocks around a header's push or refusal in quarter-cycle steps, and
    // expect one toggle flip for every header that the parser pushed or refused
    int sweep_stream = 300, sweep_cut = 0, sweep_judged = 0;

    task automatic sweep_reset(input bit link_reset, input bit refused, input string what);
        realtime start, moment, reference;
        int      pushed, parser_refused, flipped;

        // Time the header without a reset. The time varies by a cycle or so from list to list, so each offset
        // is measured again from the push or refusal that the list gets, when it gets one.
        reset_near_header(link_reset, refused, -1.0, sweep_stream++, start, moment, pushed, parser_refused, flipped);
        reference = (refused ? refusal_time : offer_time) - start;
        check(pushed + parser_refused == 1 && flipped == 1, $sformatf("%s: header judged once without a reset", what));

        for (int step = -12; step <= 16; step++) begin
            realtime offset;
            string   outcome;
            reset_near_header(link_reset, refused, reference + 2.5 * step, sweep_stream++, start, moment, pushed,
                              parser_refused, flipped);
            if (pushed != 0) begin
                outcome = "push";
                offset  = (moment - offer_time) / 10.0;
            end else if (parser_refused != 0) begin
                outcome = "refusal";
                offset  = (moment - refusal_time) / 10.0;
            end else begin
                outcome = "expected header";
                offset  = (moment - start - reference) / 10.0;
            end
            if (pushed + parser_refused == 0) sweep_cut++;
            else                              sweep_judged++;
            $display("%s: reset %5.2f cycles after the %s, %0d pushed, %0d refused by the parser, %0d flips", what,
                     offset, outcome, pushed, parser_refused, flipped);
            check(pushed + parser_refused <= 1 && flipped == pushed + parser_refused,
                  $sformatf("%s: reset %0.2f cycles after the %s, %0d headers pushed or refused, %0d toggle flips",
                            what, offset, outcome, pushed + parser_refused, flipped));
        end
    endtask

    initial begin
        damage_t damage;
        int      flips_before;

        #100;
        rst_device_in = 0;
        rst_in   = 0;
        sram_rst = 0;
        // Choose the link offset and the lane skews; the second set moves every column to another phase
        if ($test$plusargs("second_phase")) begin
            source.ppm  = -300.0;
            source.skew = '{6, 0, 1, 4, 10, 8, 2, 5};
            $display("link at -300 ppm, second skew set");
        end else begin
            source.ppm  = 150.0;
            source.skew = '{0, 3, 7, 10, 2, 9, 5, 1};
            $display("link at +150 ppm, first skew set");
        end

        $display("lock and align");
        wait (link_up);
        check(pll_locked && lanes_aligned, "link up after lock and alignment");
        $display("link up at %0t", $time);

        // Run the reset sweeps on their own, so that the other runs keep their checks apart from them
        if ($test$plusargs("reset_sweep")) begin
            $display("sram and link_rx resets around a header's push, and a link_rx reset around a refusal");
            sweep_reset(0, 0, "sram reset near a push");
            sweep_reset(1, 0, "link_rx reset near a push");
            sweep_reset(1, 1, "link_rx reset near a refusal");
            check(sweep_judged > 0 && sweep_cut > 0, "sweeps cover headers judged and headers lost ahead of the parser");
            check(reset_flips == 0, $sformatf("CRC and sequence toggles kept through link_rx resets, %0d flips", reset_flips));
            finish_test();
        end

        $display("clean list and glyph load");
        send_stream(0, 1, 450, clean);
        send_stream(1, 1002, 130, clean);
        send_stream(0, 2, 1, clean);
        wait_sent();
        check(listed(completed, 1) && listed(completed, 1002) && listed(completed, 2), "clean streams complete");
        check(header_flips == 3 && refused_flips == 0, $sformatf("three headers taken, %0d flips", header_flips));

        $display("bad CRC");
        flips_before = crc_flips;
        damage = clean; damage.bad_crc_packet_1 = 1;
        send_stream(0, 3, 500, damage);
        send_stream(0, 4, 100, clean);
        wait_sent();
        check(!listed(completed, 3) && listed(poisoned, 3), "list with a bad CRC is poisoned");
        check(listed(completed, 4), "next list completes");
        check(crc_flips == flips_before + 1, "one CRC error event");

        $display("sequence gap");
        flips_before = gap_flips;
        damage = clean; damage.skip_sequence_before_2 = 1;
        send_stream(0, 5, 700, damage);
        send_stream(0, 6, 300, clean);
        wait_sent();
        check(!listed(completed, 5) && listed(poisoned, 5), "list with a sequence gap is poisoned");
        check(listed(completed, 6), "next list completes");
        check(gap_flips == flips_before + 1, "one sequence gap event");

        $display("lost packet");
        damage = clean; damage.drop_packet = 1;
        send_stream(0, 7, 500, damage);
        send_stream(0, 8, 10, clean);
        wait_sent();
        check(!listed(completed, 7), "list with a lost packet never completes");
        check(listed(completed, 8), "next list completes");

        $display("new start while a list is open");
        damage = clean; damage.cut_after = 1;
        send_stream(0, 9, 500, damage);
        send_stream(0, 10, 250, clean);
        wait_sent();
        check(!listed(completed, 9) && listed(poisoned, 9), "cut list is poisoned by the next start");
        check(listed(completed, 10), "next list completes");

        $display("more words than announced");
        damage = clean; damage.extra_word = 1;
        send_stream(0, 11, 300, damage);
        wait_sent();
        check(!listed(completed, 11) && listed(poisoned, 11), "list with an extra word is poisoned");

        $display("packet longer than its header says");
        damage = clean; damage.extra_column_packet_1 = 1;
        send_stream(0, 12, 300, damage);
        wait_sent();
        check(!listed(completed, 12) && listed(poisoned, 12), "list with a long packet is poisoned");

        $display("wrong marker and glyph load past the end");
        flips_before = refused_flips;
        damage = clean; damage.wrong_marker = 1;
        send_stream(0, 13, 50, damage);
        send_stream(1, 1000 + 4095, 100, clean);
        send_stream(1, 1003, 64, clean);
        wait_sent();
        check(!listed(completed, 13) && !listed(completed, 1000 + 4095), "bad headers open nothing");
        check(listed(completed, 1003), "next load completes");
        check(refused_flips == flips_before + 2, $sformatf("two refusals, %0d", refused_flips - flips_before));

        $display("FIFO overflow");
        flips_before = refused_flips;
        stall_percent = 100;
        send_stream(0, 14, 300, clean);
        wait_sent();
        stall_percent = 20;
        send_stream(0, 15, 100, clean);
        wait_sent();
        check(!listed(completed, 14) && listed(poisoned, 14), "overflowed list is poisoned");
        check(listed(completed, 15), "next list completes");
        check(refused_flips == flips_before, "a list poisoned after its header entered the FIFO is not refused");

        $display("forwarded clock stops in mid-list");
        send_stream(0, 16, 800, clean);
        #6000;
        source.clock_on = 0;
        #3000;
        check(!pll_locked && !link_up, "lock lost with the clock");
        source.clock_on = 1;
        wait_sent();
        sequence_number = 16'd9;
        send_stream(0, 17, 200, clean);
        wait_sent();
        check(!listed(completed, 16) && listed(poisoned, 16), "list cut by the clock stop is poisoned");
        check(listed(completed, 17), "list after relock completes");
        check(link_up, "link up again");

        $display("link_rx reset in mid-list");
        // Leave the CRC toggle at one, so that clearing it would show
        if (!crc_error_toggle) begin
            damage = clean; damage.bad_crc_packet_1 = 1;
            send_stream(0, 27, 300, damage);
            wait_sent();
        end
        check(crc_error_toggle, "CRC toggle stands at one before the reset");
        flips_before = crc_flips;
        send_stream(0, 18, 800, clean);
        #6000;
        rst_in = 1;
        #320;
        rst_in = 0;
        wait_sent();
        send_stream(0, 19, 200, clean);
        wait_sent();
        check(!listed(completed, 18), "list cut by a link_rx reset never completes");
        check(crc_flips == flips_before && crc_error_toggle, "no CRC error counted for the reset");
        check(listed(completed, 19), "list after the reset completes");

        $display("sram reset in mid-list");
        send_stream(0, 20, 800, clean);
        #6000;
        sram_reset_pulse();
        wait_sent();
        send_stream(0, 21, 200, clean);
        wait_sent();
        check(!listed(completed, 20), "list cut by an sram reset never completes");
        check(listed(completed, 21), "list after the sram reset completes");

        $display("header during an sram reset and its hold");
        flips_before = refused_flips;
        @(negedge sram_clk);
        sram_rst = 1;
        send_stream(0, 24, 20, clean);
        wait_sent();
        check(refused_flips == flips_before + 1, "header during the sram reset refused");
        // End the reset as the packet header goes out, so that the list header reaches the parser within the
        // 16-cycle hold
        send_stream(0, 25, 20, clean);
        wait (source.columns.size() <= 24);
        sram_rst = 0;
        wait_sent();
        check(refused_flips == flips_before + 2, "header in the 16 cycles after the sram reset refused");
        check(!listed(completed, 24) && !listed(completed, 25), "refused lists open nothing");
        send_stream(0, 26, 20, clean);
        wait_sent();
        check(listed(completed, 26), "list after the hold completes");

        $display("sram reset between two packets of a list");
        damage = clean; damage.sram_reset_after = 0;
        send_stream(0, 22, 600, damage);
        send_stream(0, 23, 100, clean);
        wait_sent();
        check(!listed(completed, 22), "list open over an sram reset never completes");
        check(listed(completed, 23), "list after the sram reset completes");

        $display("%0d records, %0d complete, %0d poisoned, events: %0d CRC, %0d gap, %0d refused, %0d header",
                 records, completed.size(), poisoned.size(), crc_flips, gap_flips, refused_flips, header_flips);
        check(header_flips == headers_seen, $sformatf("%0d header flips for %0d headers taken", header_flips, headers_seen));
        check(offers + parser_refusals == header_flips + refused_flips,
              $sformatf("one flip per header pushed or refused: %0d pushed, %0d refused, %0d flips", offers,
                        parser_refusals, header_flips + refused_flips));
        check(reset_flips == 0, $sformatf("CRC and sequence toggles kept through link_rx resets, %0d flips", reset_flips));
        finish_test();
    end

    initial begin
        #5ms;
        check(0, "time-out");
        finish_test();
    end

endmodule
