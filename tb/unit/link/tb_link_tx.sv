// Output link testbench, looped into the input link

module tb_link_tx;

    `include "check.svh"

    localparam logic [1:0] EDGE = 2'd0, FRAME_START = 2'd1, FRAME_END = 2'd2;

    // Clocks: reference 25 MHz at +120 ppm, engine 75 MHz at -80 ppm, sram 100 MHz
    logic tx_refclk = 0, engine_clk = 0, sram_clk = 0;
    bit   refclk_on = 1;

    always #(20.0 * (1.0 - 120.0e-6)) tx_refclk = refclk_on ? ~tx_refclk : 1'b0;
    always #(20.0 / 3.0 * (1.0 + 80.0e-6)) engine_clk = ~engine_clk;
    always #5.0 sram_clk = ~sram_clk;

    // Output link
    logic        tx_rst_in = 1, device_rst_in = 1, engine_rst = 1;
    logic        tx_clk;
    logic [7:0]  tx_data;
    logic        record_valid = 0, record_ready;
    logic [1:0]  record_tag = '0;
    logic [71:0] record_code0 = '0, record_code1 = '0;
    logic        out_valid = 0, frame_active = 0, input_up = 0;
    logic        tx_down, buffer_corrected_toggle, buffer_uncorrectable_toggle;

    link_tx dut (
        .rst_in(tx_rst_in), .rst_device_in(device_rst_in), .tx_refclk, .tx_clk, .tx_data,
        .engine_clk, .engine_rst, .record_valid, .record_ready, .record_tag, .record_code0, .record_code1,
        .out_valid, .frame_active, .input_up, .tx_down, .buffer_corrected_toggle, .buffer_uncorrectable_toggle
    );

    // Count the buffer's own error reports and the flips of the two toggles outside link_tx resets, and any
    // flip inside one
    int   corrected_reports = 0, uncorrectable_reports = 0, corrected_flips = 0, uncorrectable_flips = 0;
    int   reset_flips = 0;
    logic corrected_level = 0, uncorrectable_level = 0;

    always @(posedge dut.clk) begin
        if (dut.rst) begin
            if (!device_rst_in && (buffer_corrected_toggle !== corrected_level ||
                                   buffer_uncorrectable_toggle !== uncorrectable_level))
                reset_flips++;
            corrected_level     <= buffer_corrected_toggle;
            uncorrectable_level <= buffer_uncorrectable_toggle;
        end else begin
            if (dut.core.buffer.rd_corrected || dut.core.buffer.scrub_corrected) corrected_reports++;
            if (dut.core.buffer.rd_uncorrectable || dut.core.buffer.scrub_uncorrectable) uncorrectable_reports++;
            if (buffer_corrected_toggle !== corrected_level) corrected_flips++;
            if (buffer_uncorrectable_toggle !== uncorrectable_level) uncorrectable_flips++;
            corrected_level     <= buffer_corrected_toggle;
            uncorrectable_level <= buffer_uncorrectable_toggle;
        end
    end

    // Upset one block RAM word between two edges of the link_tx clock
    task automatic upset_buffer(input int address, input logic [71:0] mask);
        @(negedge dut.clk);
        dut.core.buffer.inject_bank    = 0;
        dut.core.buffer.inject_address = address;
        dut.core.buffer.inject_word    = 0;
        dut.core.buffer.inject_mask    = mask;
        dut.core.buffer.inject_request = 1'b1;
    endtask

    // Watch the pins
    link_sink sink (.clk_in(tx_clk), .data_in(tx_data));

    // Loop the pins into the input link, with a switch to stop its clock
    bit          rx_clock_on = 1;
    logic        rx_rst_in = 1, sram_rst = 1;
    logic        word_valid;
    logic [2:0]  word_tag;
    logic [71:0] word_code;
    logic        pll_locked, lanes_aligned, link_up, alive_toggle, crc_error_toggle, sequence_gap_toggle;
    logic        refused_toggle, header_toggle, rx_in_reset;

    link_rx loop (
        .rst_in(rx_rst_in), .rst_device_in(device_rst_in), .rx_clk(tx_clk && rx_clock_on), .rx_data(tx_data),
        .sram_clk, .sram_rst, .word_valid, .word_ready(1'b1), .word_tag, .word_code,
        .pll_locked, .lanes_aligned, .link_up, .alive_toggle, .crc_error_toggle, .sequence_gap_toggle,
        .refused_toggle, .header_toggle, .rst_out(rx_in_reset)
    );

    int crc_flips = 0;
    always @(crc_error_toggle) if (!$isunknown(crc_error_toggle)) crc_flips++;

    // Encode a word from the definition of the code
    function automatic logic [71:0] encode(input logic [63:0] data);
        logic [7:0] check_bits, column;
        int         rank3, rank5;
        check_bits = '0;
        rank3 = 0;
        rank5 = 0;
        for (int value = 0; value < 256; value++) begin
            column = 8'(value);
            if ($countones(column) == 3) begin
                if (data[rank3]) check_bits ^= column;
                rank3++;
            end else if ($countones(column) == 5 && rank5 < 8) begin
                if (data[56 + rank5]) check_bits ^= column;
                rank5++;
            end
        end
        return {check_bits, data};
    endfunction

    // Engine side: a queue of records, sent with random gaps
    typedef struct {
        logic [1:0]  tag;
        logic [71:0] code0, code1;
    } record_t;

    record_t     records [$];
    int          gap_percent = 30;
    bit          hold_records = 0;

    always @(posedge engine_clk) begin
        if (record_valid && record_ready) void'(records.pop_front());
        if (records.size() > 0 && !hold_records &&
            ($urandom_range(99) >= gap_percent || (record_valid && !record_ready))) begin
            record_t next;
            next = records[0];
            record_valid <= 1;
            record_tag   <= next.tag;
            record_code0 <= next.code0;
            record_code1 <= next.code1;
        end else if (!(record_valid && !record_ready)) begin
            record_valid <= 0;
        end
    end

    // Frames sent and their edges, for the scoreboard
    logic [79:0] sent_edges [int][$];
    logic [63:0] sent_end [int];
    int          corrupt_edge [int];

    function automatic logic [79:0] edge_value(input int frame, input int index);
        return {16'(frame), 32'(index), 32'(frame * 7919 + index * 104729)};
    endfunction

    task automatic queue_frame(input int frame, input int edges, input bit corrupt_one = 0);
        logic [63:0] end_word;
        records.push_back('{FRAME_START, encode(64'(frame)), encode(64'd0)});
        sent_edges[frame] = {};
        for (int n = 0; n < edges; n++) begin
            logic [79:0] value;
            logic [71:0] code0;
            value = edge_value(frame, n);
            code0 = encode(value[79:16]);
            // Flip one bit in every fifth edge, and two bits in one edge when asked
            if (n % 5 == 1) code0[n % 72] = ~code0[n % 72];
            if (corrupt_one && n == edges / 2) code0[3:2] = ~code0[3:2];
            records.push_back('{EDGE, code0, encode({48'd0, value[15:0]})});
            sent_edges[frame].push_back(value);
        end
        end_word = {32'(edges), 8'd0, 4'd0, 3'd0, 1'b1, 16'(frame)};
        records.push_back('{FRAME_END, encode(end_word), encode(64'd0)});
        last_queued = frame;
        sent_end[frame] = corrupt_one ? end_word & ~64'h10000 : end_word;
        corrupt_edge[frame] = corrupt_one ? edges / 2 : -1;
    endtask

    // Check the packets seen at the pins against the frames sent
    int frame_open = -1, frames_checked = 0, edges_checked = 0;
    logic [79:0] seen_edges [$];

    task automatic check_packets();
        while (sink.packets.size() > 0) begin
            logic [63:0] header;
            logic [63:0] payload [$];
            header  = sink.packets[0].header;
            payload = sink.packets[0].payload;
            void'(sink.packets.pop_front());
            case (header[7:0])
                8'h10: begin
                    check(payload.size() == 1, "frame start has one word");
                    frame_open = int'(payload[0][15:0]);
                    seen_edges.delete();
                end
                8'h11: begin
                    int count;
                    logic [7:0] bytes [$];
                    count = int'(header[39:32]);
                    check(count >= 1 && count <= 64, $sformatf("edge packet holds %0d edges", count));
                    check(payload.size() == (10 * count + 7) / 8, "edge packet length matches its count");
                    foreach (payload[w]) for (int b = 0; b < 8; b++) bytes.push_back(payload[w][8*b +: 8]);
                    for (int e = 0; e < count; e++) begin
                        logic [79:0] value;
                        for (int b = 0; b < 10; b++) value[8*b +: 8] = bytes[10*e + b];
                        seen_edges.push_back(value);
                    end
                    for (int b = 10 * count; b < bytes.size(); b++) check(bytes[b] == 0, "padding is zero");
                end
                8'h12: begin
                    int frame;
                    frame = int'(payload[0][15:0]);
                    last_ended = frame;
                    check(frame == frame_open, "frame end matches the open frame");
                    if (sent_edges.exists(frame) && frame == frame_open) begin
                        check(payload[0] == sent_end[frame], $sformatf("frame %0d end word %h, expected %h",
                              frame, payload[0], sent_end[frame]));
                        check(seen_edges.size() == sent_edges[frame].size(),
                              $sformatf("frame %0d has %0d of %0d edges", frame, seen_edges.size(), sent_edges[frame].size()));
                        foreach (seen_edges[e])
                            if (e < sent_edges[frame].size() && e != corrupt_edge[frame])
                                check(seen_edges[e] == sent_edges[frame][e], $sformatf("frame %0d edge %0d", frame, e));
                        edges_checked += seen_edges.size();
                        frames_checked++;
                    end
                    frame_open = -1;
                end
                default: check(0, $sformatf("unknown packet type %h", header[7:0]));
            endcase
        end
    endtask

    localparam int SIZES [8] = '{0, 1, 63, 64, 65, 128, 200, 7};
    localparam realtime SCRUB_PASS = 45us;

    // Wait until the engine queue is empty and the last frame end has reached the pins
    int last_queued = -1, last_ended = -1;

    task automatic wait_drained();
        int waited;
        while (records.size() > 0) @(posedge engine_clk);
        waited = 0;
        check_packets();
        while (last_ended != last_queued && waited < 100) begin
            #1000;
            waited++;
            check_packets();
        end
        check(last_ended == last_queued, $sformatf("frame %0d reached the pins", last_queued));
    endtask

    initial begin
        int frame, before_edges, before_frames, flips_before, toggle_before, columns_after_reset;
        realtime started;

        #200;
        device_rst_in = 0;
        tx_rst_in  = 0;
        rx_rst_in  = 0;
        sram_rst   = 0;
        @(negedge engine_clk);
        engine_rst = 0;
        out_valid  = 1;
        frame_active = 1;
        input_up   = 1;

        $display("lock both links");
        wait (!tx_down);
        wait (link_up);
        $display("link up at %0t", $time);
        flips_before = crc_flips;

        $display("frames of assorted sizes");
        frame = 1;
        foreach (SIZES[i]) begin
            queue_frame(frame, SIZES[i]);
            frame++;
        end
        wait_drained();
        check(frames_checked == 8, $sformatf("%0d of 8 frames checked", frames_checked));

        $display("slow edges close packets on the idle timer");
        gap_percent = 99;
        queue_frame(frame, 40);
        frame++;
        wait_drained();
        gap_percent = 30;
        check(frames_checked == 9, "slow frame checked");

        $display("status and align spacing: longest gaps %0d and %0d columns", sink.longest_status_gap, sink.longest_align_gap);
        check(sink.longest_status_gap <= 256, $sformatf("status every %0d columns at most", sink.longest_status_gap));
        check(sink.longest_align_gap <= 340, $sformatf("align every %0d columns at most", sink.longest_align_gap));
        check(sink.last_status[1][0] == 1'b1 && sink.last_status[1][2:1] == 2'b11, "status shows valid, active, input up");

        $display("uncorrectable edge marks the frame invalid");
        queue_frame(frame, 30, 1);
        frame++;
        wait_drained();
        check(frames_checked == 10, "corrupt frame checked");

        // Flip two bits of the first payload word in the block RAM right after it is written, so the sender
        // reads it uncorrectable; only edge 0 lies in that word
        $display("uncorrectable block RAM word marks the frame invalid");
        toggle_before = uncorrectable_flips;
        fork
            queue_frame(frame, 30);
            begin
                int address;
                @(posedge dut.clk iff dut.core.ram_wr_en && dut.core.ram_wr_addr[6:0] == 7'd0);
                address = int'(dut.core.ram_wr_addr);
                upset_buffer(address, 72'h3);
            end
        join
        sent_end[frame]     = sent_end[frame] & ~64'h10000;
        corrupt_edge[frame] = 0;
        frame++;
        wait_drained();
        check(frames_checked == 11, "frame with a spoiled block RAM word checked");
        check(uncorrectable_flips > toggle_before, "uncorrectable buffer read flips its toggle");

        // A single flipped bit in a payload word is corrected on the read, and the frame stays valid. The
        // frame's second packet goes into the other half and overwrites the uncorrectable word left there.
        $display("corrected block RAM word keeps the frame");
        toggle_before = corrected_flips;
        fork
            queue_frame(frame, 70);
            begin
                int address;
                @(posedge dut.clk iff dut.core.ram_wr_en && dut.core.ram_wr_addr[6:0] == 7'd2);
                address = int'(dut.core.ram_wr_addr);
                upset_buffer(address, 72'h1 << 37);
            end
        join
        frame++;
        wait_drained();
        check(frames_checked == 12, "frame with a corrected block RAM word checked");
        check(corrected_flips > toggle_before, "corrected buffer read flips its toggle");

        // Words 80 to 127 of each half never hold a packet, so only the scrubber reads them. A single error
        // is written back and seen once, while a double error is seen on every pass until the test undoes it.
        // A scrub pass over the 1024 words takes at least 4096 cycles.
        $display("scrubbed single and double errors in unused block RAM words");
        #(2 * SCRUB_PASS);
        toggle_before = corrected_flips;
        upset_buffer(100, 72'h1 << 70);
        #(2 * SCRUB_PASS);
        check(corrected_flips == toggle_before + 1,
              $sformatf("scrubbed single error flips the corrected toggle once, %0d flips",
                        corrected_flips - toggle_before));
        toggle_before = uncorrectable_flips;
        begin
            int corrected_before;
            corrected_before = corrected_flips;
            upset_buffer(228, 72'h5 << 20);
            fork
                wait (uncorrectable_flips != toggle_before);
                #(2 * SCRUB_PASS);
            join_any
            disable fork;
            upset_buffer(228, 72'h5 << 20);
            #(2 * SCRUB_PASS);
            check(uncorrectable_flips == toggle_before + 1,
                  $sformatf("scrubbed double error flips the uncorrectable toggle once, %0d flips",
                            uncorrectable_flips - toggle_before));
            check(corrected_flips == corrected_before, "double error flips no corrected toggle");
        end
        check(corrected_flips == corrected_reports && uncorrectable_flips == uncorrectable_reports,
              $sformatf("one flip per buffer report: corrected %0d of %0d, uncorrectable %0d of %0d",
                        corrected_flips, corrected_reports, uncorrectable_flips, uncorrectable_reports));

        $display("rate with no gaps");
        gap_percent = 0;
        before_edges = edges_checked;
        queue_frame(frame, 3000);
        frame++;
        wait (records.size() < 2900);
        started = $realtime;
        wait (records.size() < 400);
        $display("edge rate %0.1f M/s", 2500.0 / ($realtime - started) * 1000.0);
        check(2500.0 / ($realtime - started) * 1000.0 > 24.0, "at least 24 M edges per second");
        wait_drained();
        gap_percent = 30;

        $display("loop receiver saw no errors");
        check(crc_flips == flips_before && link_up, $sformatf("%0d CRC events in the loop", crc_flips - flips_before));

        $display("input clock stops and restarts");
        queue_frame(frame, 500);
        frame++;
        #3000;
        rx_clock_on = 0;
        #2000;
        check(!link_up && !pll_locked, "loop receiver loses lock");
        rx_clock_on = 1;
        wait_drained();
        wait (link_up);
        flips_before = crc_flips;
        queue_frame(frame, 300);
        frame++;
        wait_drained();
        check(crc_flips == flips_before && link_up, "loop receiver clean after relock");

        $display("output link reset in mid-frame");
        before_frames = frames_checked;
        queue_frame(frame, 2000);
        frame++;
        #5000;
        // The packet in flight is cut, so the pin checker is paused over the reset
        sink.enabled = 0;
        tx_rst_in = 1;
        #300;
        check(tx_down && !record_ready, "link_tx reset seen, records refused");
        tx_rst_in = 0;
        wait (!tx_down);
        columns_after_reset = 0;
        while (dut.core.sender.state != 3'd1) begin
            @(posedge dut.clk);
            if (dut.core.column_taken) columns_after_reset++;
        end
        check(columns_after_reset <= 2,
              $sformatf("status and align columns first after the reset, at column %0d", columns_after_reset));
        sink.packets.delete();
        sink.restart();
        sink.enabled = 1;
        frame_open = -1;
        // The rest of the cut frame still arrives and must be dropped until the next frame start
        wait (records.size() == 0);
        // Wait for the checker to line up on an align column and then for the next status column
        #14000;
        check(sink.status_seen && sink.last_status[1][0] == 1'b0,
              $sformatf("valid clear after the reset, status seen %0d, lane 1 %b", sink.status_seen, sink.last_status[1]));
        check(sink.packets.size() == 0, "no packets before the next frame start");
        queue_frame(frame, 20);
        frame++;
        // Send no edges after a reset until a frame start, then carry on
        queue_frame(frame, 150);
        frame++;
        wait_drained();
        check(frames_checked == before_frames + 2, "frames after the reset complete");
        check(sink.last_status[1][0] == 1'b1, "valid set after the frame start");

        $display("engine reset in mid-frame");
        before_frames = frames_checked;
        queue_frame(frame, 2000);
        frame++;
        #4000;
        @(negedge engine_clk);
        engine_rst = 1;
        records.delete();
        repeat (3) @(negedge engine_clk);
        engine_rst = 0;
        queue_frame(frame, 100);
        frame++;
        wait_drained();
        check(frames_checked == before_frames + 1, "frame after the engine reset completes");

        $display("input link reset");
        rx_rst_in = 1;
        #100;
        rx_rst_in = 0;
        wait (link_up);
        check(1, "loop receiver up after its reset");

        $display("sink: %0d columns, %0d packets, %0d errors; %0d frames and %0d edges checked",
                 sink.columns_seen, sink.packets_good, sink.errors, frames_checked, edges_checked);
        check(sink.errors == 0, "no protocol errors at the pins");
        #1000;
        $display("buffer toggles: corrected %0d flips for %0d reports, uncorrectable %0d flips for %0d reports",
                 corrected_flips, corrected_reports, uncorrectable_flips, uncorrectable_reports);
        check(corrected_flips == corrected_reports && uncorrectable_flips == uncorrectable_reports,
              "one flip per buffer report over the whole run");
        check(reset_flips == 0, $sformatf("buffer toggles kept through link_tx resets, %0d flips", reset_flips));
        finish_test();
    end

    initial begin
        #4ms;
        check(0, "time-out");
        finish_test();
    end

endmodule
