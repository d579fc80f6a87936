// Stroker lane testbench

module tb_stroke_lane;

    // Style words sit above the chord buffer in the lane's one memory bank
    localparam int STYLE_BASE = 512;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic flush = 1'b0;

    always #5 clk = !clk;

    logic         in_valid, in_ready;
    logic [164:0] in_rec;
    logic         style_we;
    logic [7:0]   style_addr;
    logic [63:0]  style_wdata;
    logic         dash_req_valid, dash_start_valid;
    logic [31:0]  dash_start;
    logic         buf_valid, buf_ready;
    logic [63:0]  buf_word0, buf_word1;
    logic         style_uncorrectable, scrub_corrected, scrub_uncorrectable;

    stroke_lane dut (
        .clk, .rst, .flush,
        .in_valid, .in_ready, .in_rec,
        .style_we, .style_addr, .style_wdata,
        .dash_req_valid, .dash_start_valid, .dash_start,
        .buf_valid, .buf_ready, .buf_word0, .buf_word1,
        .style_uncorrectable, .scrub_corrected, .scrub_uncorrectable
    );

    // Vectors
    logic [63:0]  styles [256];
    logic [164:0] chords [$];
    logic [63:0]  expect0 [$];
    logic [63:0]  expect1 [$];
    logic [31:0]  starts [$];
    logic         dashed_piece [$];

    string dir;
    int    stall_in = 30, stall_out = 30, flips = 0, timeout_cycles = 0;
    int    flush_at = 0, reset_at = 0, chord_flips = 0, chord_flips_done = 0, corrected_seen = 0;
    int    style_clash = 0;

    function automatic void read_vectors();
        int fd, n, line;
        logic [167:0] a, b;
        fd = $fopen({dir, "/styles.hex"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/styles.hex", dir);
        for (int i = 0; i < 256; i++) begin
            n = $fscanf(fd, "%h\n", a);
            if (n != 1) $fatal(1, "styles.hex: unparsed line %0d", i + 1);
            styles[i] = a[63:0];
        end
        $fclose(fd);

        fd = $fopen({dir, "/chords.hex"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/chords.hex", dir);
        line = 0;
        while (!$feof(fd)) begin
            n = $fscanf(fd, "%h\n", a);
            line++;
            if (n == 1) chords.push_back(a[164:0]);
            else if (!$feof(fd)) $fatal(1, "chords.hex: unparsed line %0d", line);
        end
        $fclose(fd);

        fd = $fopen({dir, "/lanebuf.hex"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/lanebuf.hex", dir);
        line = 0;
        while (!$feof(fd)) begin
            n = $fscanf(fd, "%h %h\n", a, b);
            line++;
            if (n == 2) begin
                expect0.push_back(a[63:0]);
                expect1.push_back(b[63:0]);
            end else if (!(n <= 0 && $feof(fd))) begin
                $fatal(1, "lanebuf.hex: unparsed line %0d", line);
            end
        end
        $fclose(fd);

        // Keep the dash starts of dashed pieces, which are the ones that ask
        foreach (chords[i])
            if (chords[i][111:109] == 3'd0) dashed_piece.push_back(chords[i][105]);
        fd = $fopen({dir, "/dash.hex"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/dash.hex", dir);
        line = 0;
        while (!$feof(fd)) begin
            n = $fscanf(fd, "%h %h\n", a, b);
            line++;
            if (n == 2) begin
                if (line > dashed_piece.size()) $fatal(1, "dash.hex: more lines than pieces");
                if (dashed_piece[line - 1]) starts.push_back(b[31:0]);
            end else if (!(n <= 0 && $feof(fd))) begin
                $fatal(1, "dash.hex: unparsed line %0d", line);
            end
        end
        $fclose(fd);

        if ((chords.size() == 0) != (expect0.size() == 0)) $fatal(1, "%s: inconsistent vectors", dir);
        $display("tb_stroke_lane: %s, %0d chord records, %0d lane buffer entries",
                 dir, chords.size(), expect0.size());
    endfunction

    // Flip bits in stored codewords through the memory's upset hook
    task automatic flip_bits(int address, int word, logic [71:0] mask);
        dut.memory.inject_bank    = 0;
        dut.memory.inject_address = address;
        dut.memory.inject_word    = word;
        dut.memory.inject_mask    = mask;
        dut.memory.inject_request = 1'b1;
        @(posedge clk);
        #1;
        if (dut.memory.inject_request) $fatal(1, "upset hook did not take the request");
    endtask

    int sent = 0, received = 0, passed = 0, failed = 0;
    int first_cycle = -1, last_cycle = 0, edges = 0;
    int uncorrectable_seen = 0, cycles = 0;
    int dash_index = 0;
    logic loaded = 1'b0;
    logic restart = 1'b0;

    // Feed chord records with random gaps
    always_ff @(posedge clk) begin
        if (restart) begin
            sent <= 0;
        end
        if (rst || !loaded) begin
            in_valid <= 1'b0;
        end else begin
            automatic int next = sent + ((in_valid && in_ready) ? 1 : 0);
            if (in_valid && in_ready) sent <= next;
            if (in_valid && in_ready && first_cycle < 0) first_cycle <= cycles;
            if (!in_valid || in_ready) begin
                if (next < chords.size() && $urandom_range(99) >= stall_in) begin
                    in_valid <= 1'b1;
                    in_rec   <= chords[next];
                end else begin
                    in_valid <= 1'b0;
                end
            end
        end
    end

    // Answer dash start requests in piece order
    always_ff @(posedge clk) begin
        dash_start_valid <= 1'b0;
        if (restart) dash_index <= 0;
        if (!rst && !restart && dash_req_valid && !dash_start_valid && dash_index < starts.size()) begin
            dash_start_valid <= 1'b1;
            dash_start       <= starts[dash_index];
            dash_index       <= dash_index + 1;
        end
    end

    // Compare lane buffer entries in order
    always_ff @(posedge clk) begin
        cycles <= cycles + 1;
        if (style_uncorrectable) uncorrectable_seen <= uncorrectable_seen + 1;
        if (dut.read_valid && dut.read_corrected) corrected_seen <= corrected_seen + 1;
        if (restart) begin
            received <= 0;
            passed   <= 0;
            failed   <= 0;
            edges    <= 0;
        end
        if (rst) begin
            buf_ready <= 1'b0;
        end else if (!restart) begin
            buf_ready <= $urandom_range(99) >= stall_out;
            if (buf_valid && buf_ready) begin
                last_cycle <= cycles;
                if (!buf_word1[16]) edges <= edges + 1;
                if (received >= expect0.size()) begin
                    failed <= failed + 1;
                    if (failed < 10) $display("FAIL extra entry %016h %016h", buf_word0, buf_word1);
                end else if (buf_word0 != expect0[received] || buf_word1 != expect1[received]) begin
                    failed <= failed + 1;
                    if (failed < 10 && flips < 2)
                        $display("FAIL entry %0d: got %016h %016h, expected %016h %016h",
                                 received, buf_word0, buf_word1, expect0[received], expect1[received]);
                end else begin
                    passed <= passed + 1;
                end
                received <= received + 1;
            end
        end
    end

    initial begin
        if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir= given");
        void'($value$plusargs("stall_in=%d", stall_in));
        void'($value$plusargs("stall_out=%d", stall_out));
        void'($value$plusargs("flips=%d", flips));
        void'($value$plusargs("chord_flips=%d", chord_flips));
        void'($value$plusargs("style_clash=%d", style_clash));
        read_vectors();
        timeout_cycles = 2000 + 200 * (chords.size() + expect0.size());
        void'($value$plusargs("flush_at=%d", flush_at));
        void'($value$plusargs("reset_at=%d", reset_at));
        if (flush_at > 0 || reset_at > 0) timeout_cycles = 2 * timeout_cycles;

        style_we = 1'b0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        load_styles();

        // One flipped bit in every word, or two in every word
        if (flips > 0) begin
            for (int i = 0; i < 256; i++) begin
                automatic int first_bit = $urandom_range(71);
                automatic logic [71:0] mask = 72'd1 << first_bit;
                if (flips > 1) mask[(first_bit + 1 + $urandom_range(70)) % 72] = 1'b1;
                flip_bits(STYLE_BASE + i, 0, mask);
            end
            $display("tb_stroke_lane: %0d bit(s) flipped in every style word", flips);
        end
        loaded <= 1'b1;

        // Flush or reset in mid-traffic, then feed everything again
        if (flush_at > 0 || reset_at > 0) begin
            wait (received >= flush_at + reset_at);
            @(posedge clk);
            loaded  <= 1'b0;
            restart <= 1'b1;
            if (flush_at > 0) flush <= 1'b1;
            else              rst   <= 1'b1;
            $display("tb_stroke_lane: %s after %0d entries", (flush_at > 0) ? "flush" : "reset", received);
            @(posedge clk);
            flush   <= 1'b0;
            restart <= 1'b0;
            repeat (2) @(posedge clk);
            rst <= 1'b0;
            if (reset_at > 0) load_styles();
            loaded <= 1'b1;
        end
    end

    // Flip one bit in every other record that enters the chord buffer, at most one per entry
    initial begin
        automatic logic [9:0] last_flipped = '1;
        wait (loaded);
        while (chord_flips > 0 && received < expect0.size()) begin
            @(posedge clk);
            #1;
            if (dut.write_pointer != dut.read_pointer && dut.write_pointer - 10'd1 != last_flipped
                    && $urandom_range(1) == 1) begin
                last_flipped = dut.write_pointer - 10'd1;
                flip_bits(int'(last_flipped[8:0]), $urandom_range(1), 72'd1 << $urandom_range(71));
                chord_flips_done++;
            end
        end
    end

    // Record the lane's outputs in every cycle, to compare two builds edge for edge
    int    trace_file = 0;
    string trace_path;

    initial if ($value$plusargs("trace=%s", trace_path)) begin
        trace_file = $fopen(trace_path, "w");
        if (trace_file == 0) $fatal(1, "cannot open %s", trace_path);
    end

    always_ff @(posedge clk)
        if (trace_file != 0)
            $fdisplay(trace_file, "%0d %b%b%b%b%b%b%b %016h %016h", cycles, rst, flush, in_ready, buf_valid,
                      dash_req_valid, style_uncorrectable, scrub_corrected || scrub_uncorrectable,
                      buf_valid ? buf_word0 : 64'd0, buf_valid ? buf_word1 : 64'd0);

    // Write a style word in the cycle of a chord write, which the lane's assertion must catch
    initial begin
        wait (loaded);
        if (style_clash > 0) begin
            wait (sent >= style_clash);
            @(negedge clk);
            while (!(in_valid && in_ready)) @(negedge clk);
            style_we    = 1'b1;
            style_addr  = 8'd0;
            style_wdata = styles[0];
            $display("tb_stroke_lane: style word written with a chord record");
            @(negedge clk);
            style_we = 1'b0;
        end
    end

    // Load the style table through the port, starting in the first cycle after reset
    task automatic load_styles();
        for (int i = 0; i < 256; i++) begin
            style_we    <= 1'b1;
            style_addr  <= 8'(i);
            style_wdata <= styles[i];
            @(posedge clk);
        end
        style_we <= 1'b0;
        @(posedge clk);
    endtask

    initial begin
        wait (loaded);
        if (flush_at > 0 || reset_at > 0) begin
            wait (restart);
            wait (!restart && loaded);
        end
        while (received < expect0.size() && cycles < timeout_cycles) @(posedge clk);
        repeat (200) @(posedge clk);

        if (flips > 1) begin
            // A double error must be reported, and the output is not judged
            $display("tb_stroke_lane: style_uncorrectable seen %0d times", uncorrectable_seen);
            if (uncorrectable_seen == 0) $display("FAIL double error not reported");
            $display("%0d passed, %0d failed", uncorrectable_seen != 0, uncorrectable_seen == 0);
            if (uncorrectable_seen == 0) $fatal(1, "double error not reported");
        end else begin
            if (received < expect0.size()) begin
                $display("FAIL time-out after %0d of %0d entries", received, expect0.size());
                failed = failed + (expect0.size() - received);
            end
            if (uncorrectable_seen != 0) begin
                $display("FAIL style_uncorrectable seen %0d times", uncorrectable_seen);
                failed = failed + 1;
            end
            if (chord_flips > 0) begin
                $display("tb_stroke_lane: %0d chord buffer upsets, %0d corrected reads", chord_flips_done,
                         corrected_seen);
                if (corrected_seen == 0) begin
                    $display("FAIL no corrected read after chord buffer upsets");
                    failed = failed + 1;
                end
            end
            if (dash_index != starts.size()) begin
                $display("FAIL %0d of %0d dash starts taken", dash_index, starts.size());
                failed = failed + 1;
            end

            // A case without pieces passes when the lane writes nothing
            if (expect0.size() == 0 && failed == 0) passed = 1;
            if (edges > 0)
                $display("tb_stroke_lane: %0d edges in %0d cycles, %0.2f cycles per edge",
                         edges, last_cycle - first_cycle, real'(last_cycle - first_cycle) / edges);
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0) $fatal(1, "lane buffer mismatch");
        end
        $finish;
    end

endmodule
