// SRAM controller testbench

`timescale 1ns / 1ps

module tb_sram_ctrl;

    `include "ctrl_check.svh"

    localparam logic [2:0] TAG_LIST_HDR   = 3'd0;
    localparam logic [2:0] TAG_LIST_WORD  = 3'd1;
    localparam logic [2:0] TAG_LIST_DONE  = 3'd2;
    localparam logic [2:0] TAG_GLYPH_HDR  = 3'd3;
    localparam logic [2:0] TAG_GLYPH_WORD = 3'd4;
    localparam logic [2:0] TAG_GLYPH_DONE = 3'd5;
    localparam logic [2:0] TAG_POISON     = 3'd6;

    localparam logic [2:0] LIST_REQ     = 3'd0;
    localparam logic [2:0] LIST_DONE    = 3'd1;
    localparam logic [2:0] LIST_POISON  = 3'd2;
    localparam logic [2:0] GLYPH_REQ    = 3'd3;
    localparam logic [2:0] GLYPH_DONE   = 3'd4;
    localparam logic [2:0] GLYPH_POISON = 3'd5;

    localparam int SCRUB_INTERVAL = 4;

    // Clocks and resets
    logic clk = 1'b0, clk_engine = 1'b0;
    logic rst = 1'b0, rst_device = 1'b0, rst_engine = 1'b0;

    // Raise the resets after time zero so that asynchronous resets see an edge
    initial begin
        #1;
        rst        = 1'b1;
        rst_device = 1'b1;
        rst_engine = 1'b1;
    end

    always #5.0   clk        = ~clk;
    always #6.667 clk_engine = ~clk_engine;

    // Device under test
    logic [19:0] sram_a;
    logic        sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n;
    logic [71:0] sram_dq_out, sram_dq_release, bus;
    logic        fill_done;
    logic        rx_word_valid = 1'b0, rx_word_ready;
    logic [2:0]  rx_word_tag = '0;
    logic [71:0] rx_word_code = '0;
    logic        rd_req_valid = 1'b0, rd_req_ready;
    logic [19:0] rd_req_addr = '0;
    logic        rd_resp_valid, rd_resp_ready = 1'b0;
    logic [71:0] rd_resp_code;
    logic        sram_rst_evt;
    logic        bufmsg_valid, bufmsg_ready = 1'b1;
    logic [2:0]  bufmsg_kind;
    logic [1:0]  bufmsg_buffer;
    logic [15:0] bufmsg_frame;
    logic        grant_valid = 1'b0, grant_ready, grant_ok = 1'b0;
    logic [1:0]  grant_buffer = '0;
    logic        scrub_corrected_evt, scrub_uncorrectable_evt, header_taken_toggle, header_left_toggle;

    sram_ctrl #(.SCRUB_INTERVAL(SCRUB_INTERVAL)) dut (
        .clk, .rst, .rst_device,
        .sram_a, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_ld_n, .sram_dq_out, .sram_dq_release, .sram_dq_in(bus),
        .fill_done,
        .rx_word_valid, .rx_word_ready, .rx_word_tag, .rx_word_code,
        .clk_engine, .rst_engine,
        .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_resp_valid, .rd_resp_ready, .rd_resp_code,
        .sram_rst_evt,
        .bufmsg_valid, .bufmsg_ready, .bufmsg_kind, .bufmsg_buffer, .bufmsg_frame,
        .grant_valid, .grant_ready, .grant_ok, .grant_buffer,
        .scrub_corrected_evt, .scrub_uncorrectable_evt, .header_taken_toggle, .header_left_toggle
    );

    sram_model model (
        .clk, .a(sram_a), .ce_n(sram_ce_n), .we_n(sram_we_n), .oe_n(sram_oe_n), .adv_ld_n(sram_adv_ld_n),
        .fpga_dq(sram_dq_out), .fpga_oe(~sram_dq_release), .bus
    );

    // Input link FIFO stand-in
    typedef struct packed {
        logic [2:0]  tag;
        logic [71:0] code;
    } link_word_t;

    link_word_t link_queue[$];
    int         link_gap_max = 0;
    int         link_gap     = 0;
    int         pops_before_fill = 0;
    int         headers_before_fill = 0;
    int         headers_taken = 0, header_flips = 0, left_flips = 0, flips_in_sram_reset = 0, left_ahead = 0;
    int         grants_delivered = 0;
    logic       header_level = 1'b0, left_level = 1'b0;

    always @(posedge clk) begin
        if (rx_word_valid && rx_word_ready) begin
            void'(link_queue.pop_front());
            if (!fill_done) pops_before_fill++;
            if (!fill_done && (rx_word_tag == TAG_LIST_HDR || rx_word_tag == TAG_GLYPH_HDR)) headers_before_fill++;
            if (rx_word_tag == TAG_LIST_HDR || rx_word_tag == TAG_GLYPH_HDR) headers_taken++;
        end
        if (!rst_device && header_taken_toggle != header_level) header_flips++;
        header_level <= header_taken_toggle;

        // A header leaves the word buffer only after the engine has answered its request
        if (!rst_device && header_left_toggle != left_level) begin
            left_flips++;
            if (left_flips > grants_delivered) left_ahead++;
        end
        left_level <= header_left_toggle;

        // Neither header toggle moves while the sram domain alone is in reset
        if (rst && !rst_device && (header_taken_toggle != header_level || header_left_toggle != left_level))
            flips_in_sram_reset++;
        if (link_gap > 0) link_gap--;
        else if (rx_word_valid && rx_word_ready && link_gap_max > 0) link_gap = $urandom_range(link_gap_max);
        if (link_queue.size() != 0 && link_gap == 0 && !rst) begin
            rx_word_valid <= 1'b1;
            rx_word_tag   <= link_queue[0].tag;
            rx_word_code  <= link_queue[0].code;
        end else begin
            rx_word_valid <= 1'b0;
        end
    end

    task automatic push_word(input logic [2:0] tag, input logic [71:0] code);
        link_queue.push_back('{tag: tag, code: code});
    endtask

    function automatic logic [71:0] list_header(input logic [15:0] frame, input int length);
        return encode({8'h4C, 20'd0, 20'(length), frame});
    endfunction

    function automatic logic [71:0] glyph_header(input int first, input int count);
        return encode({8'h47, 19'd0, 19'(count), 18'(first)});
    endfunction

    // Queue a list and keep its words
    task automatic queue_list(input logic [15:0] frame, input int length, ref logic [63:0] words[$]);
        words.delete();
        push_word(TAG_LIST_HDR, list_header(frame, length));
        for (int i = 0; i < length; i++) begin
            logic [63:0] data;
            data = random64();
            words.push_back(data);
            push_word(TAG_LIST_WORD, encode(data));
        end
    endtask

    // Engine side of the buffer protocol
    typedef struct packed {
        logic [2:0]  kind;
        logic [1:0]  buffer;
        logic [15:0] frame;
    } message_t;

    message_t messages[$];
    logic [1:0] next_buffer   = 2'd0;
    logic       next_glyph_ok = 1'b1;
    logic       auto_grant    = 1'b1;
    int         grants_sent   = 0;

    // Send a grant that the test asks for from here as well, so that one process drives the grant port
    bit grant_now = 1'b0;

    always @(posedge clk_engine) begin
        if (grant_valid && grant_ready) begin
            grant_valid <= 1'b0;
            grants_delivered++;
        end
        if (grant_now) begin
            grant_valid  <= 1'b1;
            grant_ok     <= 1'b1;
            grant_buffer <= 2'd0;
            grant_now     = 1'b0;
        end
        if (bufmsg_valid && bufmsg_ready) begin
            messages.push_back('{kind: bufmsg_kind, buffer: bufmsg_buffer, frame: bufmsg_frame});
            if (auto_grant && (bufmsg_kind == LIST_REQ || bufmsg_kind == GLYPH_REQ)) begin
                grant_valid  <= 1'b1;
                grant_ok     <= (bufmsg_kind == LIST_REQ) ? 1'b1 : next_glyph_ok;
                grant_buffer <= next_buffer;
                grants_sent++;
            end
        end
    end

    task automatic expect_message(input logic [2:0] kind, input int timeout, output message_t seen, input string what);
        int waited = 0;
        while (messages.size() == 0 && waited < timeout) begin
            @(posedge clk_engine);
            waited++;
        end
        if (messages.size() == 0) begin
            check(1'b0, {what, ": no message"});
            seen = '0;
        end else begin
            seen = messages.pop_front();
            check(seen.kind == kind, $sformatf("%s: message kind %0d, wanted %0d", what, seen.kind, kind));
        end
    endtask

    // Read port stand-in
    logic [19:0] read_queue[$];
    logic [19:0] expected_reads[$];
    int          read_errors = 0;
    int          read_count  = 0;
    int          resp_ready_percent = 100;
    logic [63:0] shadow [logic [19:0]];

    always @(posedge clk_engine) begin
        if (rd_req_valid && rd_req_ready) begin
            expected_reads.push_back(rd_req_addr);
            void'(read_queue.pop_front());
        end
        if (read_queue.size() != 0 && !rst_engine) begin
            rd_req_valid <= 1'b1;
            rd_req_addr  <= read_queue[0];
        end else begin
            rd_req_valid <= 1'b0;
        end
        if (rd_resp_valid && rd_resp_ready) begin
            logic [19:0] addr;
            logic [63:0] wanted;
            read_count++;
            if (expected_reads.size() == 0) begin
                read_errors++;
            end else begin
                addr   = expected_reads.pop_front();
                wanted = shadow.exists(addr) ? shadow[addr] : 64'd0;
                if (rd_resp_code != encode(wanted)) read_errors++;
            end
        end
        rd_resp_ready <= ($urandom_range(99) < resp_ready_percent);
    end

    // Scrub findings
    int corrected_events = 0, uncorrectable_events = 0;

    always @(posedge clk_engine) begin
        if (scrub_corrected_evt)     corrected_events++;
        if (scrub_uncorrectable_evt) uncorrectable_events++;
    end

    // Helpers
    task automatic sram_cycles(input int n);
        repeat (n) @(posedge clk);
    endtask

    task automatic engine_cycles(input int n);
        repeat (n) @(posedge clk_engine);
    endtask

    task automatic wait_link_empty(input int timeout);
        int waited = 0;
        while (link_queue.size() != 0 && waited < timeout) begin
            @(posedge clk);
            waited++;
        end
    endtask

    task automatic check_list_in_sram(input logic [1:0] buffer, input logic [15:0] frame, ref logic [63:0] words[$],
                                      input string what);
        int bad = 0;
        logic [19:0] base;
        base = {buffer, 18'd0};
        if (model.memory[base] != list_header(frame, words.size())) bad++;
        for (int i = 0; i < words.size(); i++)
            if (model.memory[base + 20'(i + 1)] != encode(words[i])) bad++;
        check(bad == 0, $sformatf("%s: %0d wrong words in buffer %0d", what, bad, buffer));
    endtask

    task automatic remember_list(input logic [1:0] buffer, input logic [15:0] frame, ref logic [63:0] words[$]);
        logic [19:0] base;
        base = {buffer, 18'd0};
        shadow[base] = {8'h4C, 20'd0, 20'(words.size()), frame};
        for (int i = 0; i < words.size(); i++) shadow[base + 20'(i + 1)] = words[i];
    endtask

    // Keep the list writes within a few words of the scrubber and count meetings
    logic chase = 1'b0;
    int   meetings = 0;
    logic [19:0] scrub_reads[$];

    always @(posedge clk) begin
        if (chase) begin
            if (int'(dut.wp_offset) > int'(dut.scrub_addr[17:0]) + 6)      link_gap_max = 40;
            else if (int'(dut.wp_offset) + 6 < int'(dut.scrub_addr[17:0])) link_gap_max = 1;
        end
        if (dut.do_scrub) scrub_reads.push_back(dut.scrub_addr);
        if (scrub_reads.size() > 4) void'(scrub_reads.pop_front());
        if (dut.do_write) foreach (scrub_reads[i]) if (scrub_reads[i] == dut.write_addr) meetings++;
    end

    // Count writes on the pins outside buffer 0's first 121 words while watched
    logic watch_writes = 1'b0;
    int   stray_writes = 0;

    always @(posedge clk)
        if (watch_writes && !sram_ce_n && !sram_we_n && sram_a > 20'd120) stray_writes++;

    // Measure the sram reset report
    int evt_after_release = 0, messages_in_report = 0;
    logic counting_evt = 1'b0;

    always @(posedge clk_engine)
        if (counting_evt && sram_rst_evt) evt_after_release++;

    always @(posedge clk_engine)
        if (sram_rst_evt && !rst && dut.message_here) messages_in_report++;

    // Test sequence
    logic [63:0] words_a[$], words_b[$], words_c[$];
    message_t    seen;
    int          writes_before, flips_before;

    initial begin
        $display("sram_ctrl: reset and zero fill, with loads sent during it");
        queue_list(16'd5, 3, words_a);
        push_word(TAG_LIST_DONE, '0);
        push_word(TAG_GLYPH_HDR, glyph_header(200, 4));
        for (int i = 0; i < 4; i++) push_word(TAG_GLYPH_WORD, encode(random64()));
        push_word(TAG_GLYPH_DONE, '0);
        repeat (5) @(posedge clk);
        rst_device = 1'b0;
        rst        = 1'b0;
        rst_engine = 1'b0;

        // Send a list that is still arriving when the fill ends
        check(!fill_done, "fill_done low at the start of the fill");
        wait (dut.fill_addr == 20'((1 << 20) - 30));
        link_gap_max = 3;
        queue_list(16'd6, 100, words_b);
        push_word(TAG_LIST_DONE, '0);
        wait (fill_done);
        check(pops_before_fill >= 12, $sformatf("link FIFO popped %0d times during the fill", pops_before_fill));
        check(headers_before_fill == 3, $sformatf("%0d of 3 headers taken during the fill", headers_before_fill));
        check(link_queue.size() > 0, "the last list ended before the fill");
        wait_link_empty(5000);
        sram_cycles(20);
        check(model.writes == (1 << 20), $sformatf("%0d writes for the fill and the early loads", model.writes));
        begin
            int nonzero = 0;
            for (int i = 0; i < (1 << 20); i++) if (model.memory[i] != '0) nonzero++;
            check(nonzero == 0, $sformatf("%0d words not zero after the fill", nonzero));
        end
        $display("sram_ctrl: fill took %t", $realtime);

        // Each load sent before the fill ended is granted and then poisoned
        expect_message(LIST_REQ, 2000, seen, "short list sent during the fill");
        check(seen.frame == 16'd5, "request for the short list sent during the fill");
        expect_message(LIST_POISON, 2000, seen, "short list sent during the fill is poisoned");
        expect_message(GLYPH_REQ, 2000, seen, "glyph load sent during the fill");
        expect_message(GLYPH_POISON, 2000, seen, "glyph load sent during the fill is poisoned");
        expect_message(LIST_REQ, 2000, seen, "list cut by the fill end");
        check(seen.frame == 16'd6, "request for the list cut by the fill end");
        expect_message(LIST_POISON, 2000, seen, "list cut by the fill end is poisoned");
        engine_cycles(50);
        check(messages.size() == 0, $sformatf("%0d more messages for the loads sent during the fill", messages.size()));

        $display("sram_ctrl: list write into a granted buffer");
        next_buffer  = 2'd1;
        link_gap_max = 3;
        flips_before = left_flips;
        queue_list(16'd7, 200, words_a);
        push_word(TAG_LIST_DONE, '0);
        expect_message(LIST_REQ, 2000, seen, "list request");
        check(seen.frame == 16'd7, "list request carries the frame number");
        expect_message(LIST_DONE, 5000, seen, "list completion");
        check(left_flips == flips_before + 1, $sformatf("%0d header-left flips for a list of 200 words, wanted one",
                                                        left_flips - flips_before));
        check(seen.buffer == 2'd1 && seen.frame == 16'd7, "completion names buffer 1 and frame 7");
        check(link_queue.size() == 0, "whole list popped before completion");
        check_list_in_sram(2'd1, 16'd7, words_a, "list in buffer 1");
        remember_list(2'd1, 16'd7, words_a);

        $display("sram_ctrl: upsets in single copies of the command register during a list write");
        begin
            logic [63:0] upset_words[$];
            logic [19:0] wrong_addr[$];
            logic [71:0] wrong_before[$];
            int          bits[6] = '{17, 3, 20, 21, 0, 9};
            int          flips = 0;
            next_buffer  = 2'd0;
            link_gap_max = 0;
            stray_writes = 0;
            queue_list(16'd30, 120, upset_words);
            push_word(TAG_LIST_DONE, '0);
            expect_message(LIST_REQ, 2000, seen, "list written under upsets");
            watch_writes = 1'b1;
            // Flip one bit of one copy at the edge that takes a list write into the command register
            for (int k = 0; k < 6; k++) begin
                logic [21:0] mask;
                do begin
                    @(posedge clk);
                    #1;
                end while (!(dut.do_write && dut.wp_offset >= 18'(15 + 18 * k)));
                mask = 22'(1) << bits[k];
                // An address inside the list is checked with the list itself
                if (bits[k] < 20 && (dut.write_addr ^ 20'(mask)) > 20'd120) begin
                    wrong_addr.push_back(dut.write_addr ^ 20'(mask));
                    wrong_before.push_back(model.memory[dut.write_addr ^ 20'(mask)]);
                end
                case (k % 3)
                    0:       dut.last_cmd_reg.copy0.upset_mask = mask;
                    1:       dut.last_cmd_reg.copy1.upset_mask = mask;
                    default: dut.last_cmd_reg.copy2.upset_mask = mask;
                endcase
                flips++;
            end
            expect_message(LIST_DONE, 5000, seen, "list written under upsets completes");
            watch_writes = 1'b0;
            check(flips == 6, $sformatf("%0d of 6 upsets planted", flips));
            check_list_in_sram(2'd0, 16'd30, upset_words, "list written under upsets");
            check(stray_writes == 0, $sformatf("%0d writes reached the pins outside the list", stray_writes));
            begin
                int changed = 0;
                foreach (wrong_addr[i]) if (model.memory[wrong_addr[i]] != wrong_before[i]) changed++;
                check(changed == 0, $sformatf("%0d words changed at the addresses the upsets pointed to", changed));
            end
            link_gap_max = 3;
        end

        $display("sram_ctrl: latency of a single read");
        begin
            realtime issued;
            read_count = 0;
            read_queue.push_back({2'd1, 18'd3});
            wait (rd_req_valid && rd_req_ready);
            issued = $realtime;
            wait (rd_resp_valid);
            $display("sram_ctrl: read answered %0.1f ns after the request was taken", $realtime - issued);
            check($realtime - issued < 250.0, "single read answered within 250 ns");
            engine_cycles(5);
        end

        $display("sram_ctrl: reads interleaved with list writes");
        next_buffer        = 2'd2;
        link_gap_max       = 2;
        resp_ready_percent = 70;
        queue_list(16'd8, 400, words_b);
        push_word(TAG_LIST_DONE, '0);
        for (int i = 0; i < 600; i++) read_queue.push_back({2'd1, 18'($urandom_range(200))});
        expect_message(LIST_REQ, 2000, seen, "second list request");
        expect_message(LIST_DONE, 20000, seen, "second list completion");
        check(seen.buffer == 2'd2, "second list in buffer 2");
        begin
            int waited = 0;
            while ((read_queue.size() != 0 || expected_reads.size() != 0) && waited < 20000) begin
                engine_cycles(1);
                waited++;
            end
        end
        check(read_count == 601, $sformatf("%0d of 600 reads answered", read_count - 1));
        check(read_errors == 0, $sformatf("%0d reads returned a wrong word", read_errors));
        check_list_in_sram(2'd2, 16'd8, words_b, "list in buffer 2");
        remember_list(2'd2, 16'd8, words_b);
        check(model.hazards == 0, "no read met a write in the SRAM pipeline");

        $display("sram_ctrl: scrubber corrects single errors and counts double errors");
        begin
            logic [19:0] start;
            int          singles = 0, doubles = 0;
            int          corrected_before, uncorrectable_before;
            corrected_before     = corrected_events;
            uncorrectable_before = uncorrectable_events;
            start = dut.scrub_addr + 20'd40;
            for (int i = 0; i < 60; i += 3) begin
                if (i % 2 == 0) begin
                    model.memory[start + 20'(i)] = model.memory[start + 20'(i)] ^ (72'd1 << $urandom_range(71));
                    singles++;
                end else begin
                    model.memory[start + 20'(i)] = model.memory[start + 20'(i)] ^ (72'd3 << $urandom_range(70));
                    doubles++;
                end
            end
            wait (dut.scrub_addr == start + 20'd64);
            engine_cycles(20);
            check(corrected_events - corrected_before == singles,
                  $sformatf("%0d corrected events for %0d single errors", corrected_events - corrected_before, singles));
            check(uncorrectable_events - uncorrectable_before == doubles,
                  $sformatf("%0d uncorrectable events for %0d double errors", uncorrectable_events - uncorrectable_before, doubles));
            begin
                int left = 0;
                for (int i = 0; i < 60; i += 3)
                    if (i % 2 == 0 && model.memory[start + 20'(i)] != '0 &&
                        model.memory[start + 20'(i)] != encode(shadow.exists(start + 20'(i)) ? shadow[start + 20'(i)] : 64'd0))
                        left++;
                check(left == 0, $sformatf("%0d single errors left after the scrub", left));
            end
        end

        $display("sram_ctrl: scrubber meets list writes on the same words");
        begin
            logic [19:0] scrub_now, base;
            int          length, stale;
            scrub_now = dut.scrub_addr + 20'd8;
            next_buffer = scrub_now[19:18];
            base   = {scrub_now[19:18], 18'd0};
            length = int'(scrub_now[17:0]) + 500;
            if (length > 262143) length = 262143;
            // Put a correctable error in every word ahead, so every scrub read writes back
            for (int i = 0; i <= length; i++)
                model.memory[base + 20'(i)] = encode(random64()) ^ (72'd1 << $urandom_range(71));
            // Let the list catch up with the scrubber, then keep the two within a few words
            link_gap_max = 1;
            queue_list(16'd9, length, words_c);
            push_word(TAG_LIST_DONE, '0);
            expect_message(LIST_REQ, 2000, seen, "collision list request");
            wait (int'(dut.wp_offset) + 6 >= int'(dut.scrub_addr[17:0]));
            chase = 1'b1;
            expect_message(LIST_DONE, 60 * length + 20000, seen, "collision list completion");
            chase = 1'b0;
            $display("sram_ctrl: %0d list writes followed a scrub read of the same word", meetings);
            check(meetings > 0, "the list writes met the scrubber");
            stale = 0;
            for (int i = 0; i < length; i++)
                if (model.memory[base + 20'(i + 1)] != encode(words_c[i])) stale++;
            check(stale == 0, $sformatf("%0d list words overwritten by a stale write-back", stale));
            check(model.hazards == 0, "no scrub read met a list write in the SRAM pipeline");
            remember_list(next_buffer, 16'd9, words_c);
        end
        link_gap_max = 2;

        $display("sram_ctrl: glyph load granted and refused");
        begin
            logic [63:0] glyph_words[$];
            int          first = 1000;
            next_glyph_ok = 1'b1;
            flips_before  = left_flips;
            push_word(TAG_GLYPH_HDR, glyph_header(first, 20));
            for (int i = 0; i < 20; i++) begin
                glyph_words.push_back(random64());
                push_word(TAG_GLYPH_WORD, encode(glyph_words[i]));
            end
            push_word(TAG_GLYPH_DONE, '0);
            expect_message(GLYPH_REQ, 2000, seen, "glyph request");
            expect_message(GLYPH_DONE, 5000, seen, "glyph completion");
            check(left_flips == flips_before + 1, "one header-left flip for a granted glyph load");
            begin
                int bad = 0;
                for (int i = 0; i < 20; i++)
                    if (model.memory[20'hC0000 + 20'(first + i)] != encode(glyph_words[i])) bad++;
                check(bad == 0, $sformatf("%0d glyph words wrong", bad));
                for (int i = 0; i < 20; i++) shadow[20'hC0000 + 20'(first + i)] = glyph_words[i];
            end
            // A refused load is discarded up to its completion
            next_glyph_ok = 1'b0;
            writes_before = model.writes;
            flips_before  = left_flips;
            push_word(TAG_GLYPH_HDR, glyph_header(first, 20));
            for (int i = 0; i < 20; i++) push_word(TAG_GLYPH_WORD, encode(random64()));
            push_word(TAG_GLYPH_DONE, '0);
            expect_message(GLYPH_REQ, 2000, seen, "refused glyph request");
            wait_link_empty(5000);
            sram_cycles(50);
            check(messages.size() == 0, "refused load sends no completion");
            check(left_flips == flips_before + 1, "one header-left flip for a refused glyph load");
            begin
                int bad = 0;
                for (int i = 0; i < 20; i++)
                    if (model.memory[20'hC0000 + 20'(first + i)] != encode(glyph_words[i])) bad++;
                check(bad == 0, "refused load leaves the library untouched");
            end
            next_glyph_ok = 1'b1;
        end

        $display("sram_ctrl: list header with an uncorrectable error, poisoned at its grant");
        begin
            flips_before = left_flips;
            push_word(TAG_LIST_HDR, list_header(16'd17, 8) ^ (72'd3 << 20));
            for (int i = 0; i < 8; i++) push_word(TAG_LIST_WORD, encode(random64()));
            push_word(TAG_LIST_DONE, '0);
            expect_message(LIST_REQ, 2000, seen, "request for a list with a bad header");
            expect_message(LIST_POISON, 2000, seen, "list with a bad header poisoned at its grant");
            wait_link_empty(5000);
            sram_cycles(50);
            check(messages.size() == 0, "nothing more for a list with a bad header");
            check(left_flips == flips_before + 1, "one header-left flip for a header poisoned at its grant");
        end

        $display("sram_ctrl: poison mark and a new header inside a list");
        begin
            logic [63:0] scratch[$];
            next_buffer = 2'd0;
            queue_list(16'd10, 30, scratch);
            push_word(TAG_POISON, '0);
            expect_message(LIST_REQ, 2000, seen, "list before poison");
            expect_message(LIST_POISON, 5000, seen, "poison mark");
            check(seen.buffer == 2'd0, "poison names the buffer");
            queue_list(16'd11, 30, scratch);
            queue_list(16'd12, 10, scratch);
            push_word(TAG_LIST_DONE, '0);
            expect_message(LIST_REQ, 2000, seen, "list cut by a new header");
            expect_message(LIST_POISON, 5000, seen, "new header poisons the list");
            expect_message(LIST_REQ, 2000, seen, "new header asks again");
            check(seen.frame == 16'd12, "second request carries the new frame");
            expect_message(LIST_DONE, 5000, seen, "new list completes");
            check_list_in_sram(2'd0, 16'd12, scratch, "list after a cut");
        end

        $display("sram_ctrl: link_rx reset while a grant is on its way");
        begin
            logic [63:0] scratch[$];
            next_buffer = 2'd0;
            auto_grant  = 1'b0;
            queue_list(16'd20, 10, scratch);
            push_word(TAG_LIST_DONE, '0);
            expect_message(LIST_REQ, 2000, seen, "request before the link_rx reset");
            // The link FIFO empties, the word it offered included, and link_rx starts a new list. Withdraw that
            // word just after an edge, so the stand-in does not pop the new list's header for it.
            @(posedge clk);
            #1;
            link_gap      = 3;
            rx_word_valid = 1'b0;
            link_queue.delete();
            queue_list(16'd21, 10, scratch);
            push_word(TAG_LIST_DONE, '0);
            sram_cycles(10);
            grant_now  = 1'b1;
            auto_grant = 1'b1;
            expect_message(LIST_POISON, 2000, seen, "granted list whose header vanished is poisoned");
            expect_message(LIST_REQ, 2000, seen, "new header asks for a buffer");
            check(seen.frame == 16'd21, "request carries the new frame");
            expect_message(LIST_DONE, 5000, seen, "new list completes");
            check_list_in_sram(2'd0, 16'd21, scratch, "new list after the link_rx reset");
        end

        $display("sram_ctrl: sram reset in the middle of a list");
        begin
            logic [63:0] scratch[$];
            logic [63:0] cut_words[$];
            logic [71:0] library_word;
            int          fills_before;
            next_buffer  = 2'd1;
            link_gap_max = 3;
            library_word = model.memory[20'hC0000 + 20'd1000];

            // Leave both header toggles at one after the next header, so that clearing them would show
            if (header_taken_toggle || header_left_toggle) begin
                queue_list(16'd18, 1, scratch);
                push_word(TAG_LIST_DONE, '0);
                expect_message(LIST_REQ, 2000, seen, "list that sets the header toggles");
                expect_message(LIST_DONE, 2000, seen, "list that sets the header toggles completes");
            end
            queue_list(16'd13, 300, cut_words);
            push_word(TAG_LIST_DONE, '0);
            expect_message(LIST_REQ, 2000, seen, "list before the sram reset");
            wait (dut.wp_offset > 18'd100);
            writes_before = model.writes;
            check(header_taken_toggle && header_left_toggle, "both header toggles at one before the sram reset");
            @(posedge clk);
            rst = 1'b1;
            sram_cycles(4);
            check(!rx_word_ready, "link FIFO not popped during the sram reset");
            check(!rd_req_ready, "read port refuses requests during the sram reset");
            engine_cycles(2);
            check(sram_rst_evt, "sram_rst_evt high during the sram reset");
            // The link FIFO is emptied by the reset, and link_rx starts the next list
            link_queue.delete();
            queue_list(16'd14, 20, scratch);
            push_word(TAG_LIST_DONE, '0);

            // Hold the reset for 16 reg clocks, the shortest domain reset
            sram_cycles(26);
            check(header_taken_toggle && header_left_toggle, "both header toggles kept through the sram reset");
            @(posedge clk);
            rst = 1'b0;
            counting_evt = 1'b1;
            // Offer the header in the first cycle after the reset
            rx_word_valid = 1'b1;
            rx_word_tag   = link_queue[0].tag;
            rx_word_code  = link_queue[0].code;
            expect_message(LIST_REQ, 20000, seen, "list after the sram reset");
            check(seen.frame == 16'd14, "cut list is never completed");
            counting_evt = 1'b0;
            check(evt_after_release >= 4, $sformatf("sram_rst_evt held %0d cycles after release", evt_after_release));
            expect_message(LIST_DONE, 5000, seen, "list after the reset completes");
            check(fill_done, "fill flag survives an sram reset");
            fills_before = model.writes - writes_before;
            check(fills_before < 400, $sformatf("%0d writes after the sram reset, fill not repeated", fills_before));
            check(model.memory[20'hC0000 + 20'd1000] == library_word, "library survives the sram reset");
            check_list_in_sram(2'd1, 16'd14, scratch, "list after the sram reset");
            remember_list(2'd1, 16'd14, scratch);
        end

        // Release sixteen sram resets at different phases of the engine clock, each with a header offered in the
        // first clock after it, and count the requests that reach the engine while sram_rst_evt is still high
        $display("sram_ctrl: a list offered in the first clock after each of sixteen sram resets");
        messages_in_report = 0;
        begin
            logic [63:0] scratch[$];
            next_buffer = 2'd0;
            for (int k = 0; k < 16; k++) begin
                @(posedge clk);
                rst = 1'b1;
                sram_cycles(32 + k);
                link_queue.delete();
                queue_list(16'(40 + k), 4, scratch);
                push_word(TAG_LIST_DONE, '0);
                #(1.0 + 2.0 * (k % 4));
                rst = 1'b0;
                rx_word_valid = 1'b1;
                rx_word_tag   = link_queue[0].tag;
                rx_word_code  = link_queue[0].code;
                expect_message(LIST_REQ, 2000, seen, $sformatf("request after sram reset %0d", k));
                check(seen.frame == 16'(40 + k), $sformatf("request after sram reset %0d names its list", k));
                expect_message(LIST_DONE, 2000, seen, $sformatf("list after sram reset %0d completes", k));
            end
            check_list_in_sram(2'd0, 16'd55, scratch, "list after the last of sixteen sram resets");
            $display("sram_ctrl: %0d requests offered to the engine while sram_rst_evt was high", messages_in_report);
        end

        $display("sram_ctrl: engine reset in the middle of a list, with reads in flight");
        begin
            logic [63:0] scratch[$];
            next_buffer = 2'd2;
            queue_list(16'd15, 300, scratch);
            push_word(TAG_LIST_DONE, '0);
            for (int i = 0; i < 100; i++) read_queue.push_back({2'd2, 18'($urandom_range(400))});
            expect_message(LIST_REQ, 2000, seen, "list before the engine reset");
            wait (dut.wp_offset > 18'd50);
            @(posedge clk_engine);
            rst_engine = 1'b1;
            read_queue.delete();
            expected_reads.delete();
            engine_cycles(3);
            check(!rd_req_ready, "read port refuses requests during the engine reset");
            engine_cycles(21);
            messages.delete();
            @(posedge clk_engine);
            rst_engine = 1'b0;
            // Read in the first cycle after the reset
            read_queue.push_back({2'd1, 18'd5});
            rd_req_valid = 1'b1;
            rd_req_addr  = {2'd1, 18'd5};
            read_count  = 0;
            read_errors = 0;
            engine_cycles(200);
            check(read_count == 1 && read_errors == 0, "read right after the engine reset answered once and correctly");
            check(messages.size() == 0, "abandoned list sends no message after the engine reset");
            // The write path discards the rest of that list and takes the next one
            wait_link_empty(5000);
            queue_list(16'd16, 20, scratch);
            push_word(TAG_LIST_DONE, '0);
            expect_message(LIST_REQ, 5000, seen, "list after the engine reset");
            check(seen.frame == 16'd16, "request after the engine reset is for the new list");
            expect_message(LIST_DONE, 5000, seen, "list after the engine reset completes");
        end

        check(model.undriven_writes == 0, $sformatf("%0d writes without driven data", model.undriven_writes));

        // A device reset may cut a write in flight, which the new fill overwrites
        check(header_flips == headers_taken && headers_taken > 0,
              $sformatf("one header toggle flip per header taken: %0d flips, %0d headers", header_flips, headers_taken));
        check(left_flips == grants_delivered && left_ahead == 0,
              $sformatf("one header-left flip per answered request, none ahead of its answer: %0d flips, %0d answers",
                        left_flips, grants_delivered));
        check(left_flips == headers_taken, $sformatf("every header taken has left: %0d of %0d", left_flips, headers_taken));
        check(flips_in_sram_reset == 0, $sformatf("%0d header toggle flips during the sram reset", flips_in_sram_reset));

        $display("sram_ctrl: device reset repeats the fill");
        writes_before = model.writes;
        @(posedge clk);
        rst_device = 1'b1;
        rst        = 1'b1;
        sram_cycles(3);
        check(!fill_done, "device reset clears the fill flag");
        check(!header_taken_toggle && !header_left_toggle, "device reset clears the header toggles");
        rst_device = 1'b0;
        rst        = 1'b0;
        wait (fill_done);
        sram_cycles(8);
        check(model.writes - writes_before >= (1 << 20), "fill repeated after a device reset");

        check(model.contentions == 0, $sformatf("%0d cycles with both ends driving the bus", model.contentions));
        check(model.protocol_errors == 0, "ADV/LD held low");
        finish_test();
    end

    initial begin
        #200ms;
        $display("sram_ctrl: time-out");
        check(1'b0, "time-out");
        finish_test();
    end

endmodule
