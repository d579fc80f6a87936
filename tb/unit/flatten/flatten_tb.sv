// Flattening lane testbench

module flatten_tb
    import flatten_pkg::*;
;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         flush = 1'b0;
    logic         in_valid = 1'b0;
    logic         in_ready;
    logic [139:0] in_rec = '0;
    logic         out_valid;
    logic         out_ready = 1'b0;
    logic [164:0] out_rec;
    logic         stack_uncorrectable;
    logic         scrub_corrected, scrub_uncorrectable;

    flatten_lane dut (.*);

    always #5 clk = ~clk;

    // Settings
    string pieces_file, chords_file, inject;
    int    seed, in_stall, out_stall, flush_rate, reset_rate, timeout;

    // Vectors grouped by piece
    logic [139:0] pieces [$];
    logic [164:0] chords [$];
    int           piece_start [$], chord_start [$];

    int errors = 0, matched = 0, cycle = 0, last_progress = 0;
    int flushes = 0, resets = 0, uncorrectable_seen = 0, injected = 0, corrected_reads = 0, scrub_fixes = 0;
    int chord_records = 0, busy_cycles = 0;

    function automatic int kind_of_piece(input logic [139:0] record);
        return int'(record[139:137]);
    endfunction

    function automatic int kind_of_chord(input logic [164:0] record);
        return int'(record[111:109]);
    endfunction

    task automatic read_vectors();
        int           fd, count;
        logic [139:0] piece;
        logic [164:0] chord;

        fd = $fopen(pieces_file, "r");
        if (fd == 0) $fatal(1, "flatten_tb: cannot open %s", pieces_file);
        while (!$feof(fd)) begin
            count = $fscanf(fd, "%h\n", piece);
            if (count != 1) break;
            if (kind_of_piece(piece) == 0) piece_start.push_back(pieces.size());
            pieces.push_back(piece);
        end
        $fclose(fd);

        fd = $fopen(chords_file, "r");
        if (fd == 0) $fatal(1, "flatten_tb: cannot open %s", chords_file);
        while (!$feof(fd)) begin
            count = $fscanf(fd, "%h\n", chord);
            if (count != 1) break;
            if (kind_of_chord(chord) == 0) chord_start.push_back(chords.size());
            chords.push_back(chord);
        end
        $fclose(fd);

        piece_start.push_back(pieces.size());
        chord_start.push_back(chords.size());
        if (piece_start.size() != chord_start.size())
            $fatal(1, "flatten_tb: %0d pieces in %s but %0d in %s",
                   piece_start.size() - 1, pieces_file, chord_start.size() - 1, chords_file);
    endtask

    // Votes of the protected state, taken from the copies themselves
    function automatic logic [3:0] vote4(input logic [3:0] a, input logic [3:0] b, input logic [3:0] c);
        return (a & b) | (a & c) | (b & c);
    endfunction

    logic [3:0] voted_pointer, voted_state;
    logic [1:0] voted_word, voted_shape;
    logic       voted_write, voted_read;

    assign voted_pointer = vote4(dut.stack_pointer_reg.copy0.state, dut.stack_pointer_reg.copy1.state,
                                 dut.stack_pointer_reg.copy2.state);
    assign voted_state   = vote4(dut.state_reg.copy0.state, dut.state_reg.copy1.state,
                                 dut.state_reg.copy2.state);
    assign voted_word    = 2'(vote4(4'(dut.stack_word_reg.copy0.state), 4'(dut.stack_word_reg.copy1.state),
                                    4'(dut.stack_word_reg.copy2.state)));
    assign voted_shape   = 2'(vote4(4'(dut.node_flag_reg.copy0.state[5:4]), 4'(dut.node_flag_reg.copy1.state[5:4]),
                                    4'(dut.node_flag_reg.copy2.state[5:4])));

    // Expect writes of the free entry in the evaluation states of a curve and reads in POP
    assign voted_write = !voted_shape[0] && (voted_state == EVAL1 || voted_state == EVAL2 ||
                                             (voted_state == EVAL3 && voted_shape[1]));
    assign voted_read  = voted_state == POP;

    // Check the stack ports against the voted state in every cycle
    logic [8:0] voted_addr;

    assign voted_addr = 9'({voted_pointer, voted_word});

    always @(negedge clk) if (!rst) begin
        if (dut.stack.wr_addr !== voted_addr || dut.stack.rd_addr !== voted_addr) begin
            errors++;
            $display("flatten_tb: ERROR cycle %0d stack address %0d/%0d, voted pointer %0d word %0d",
                     cycle, dut.stack.wr_addr, dut.stack.rd_addr, voted_pointer, voted_word);
        end
        if (dut.stack.wr_en !== voted_write || dut.stack.rd_en !== voted_read ||
            (voted_write && voted_word != (voted_state == EVAL1 ? 2'd0 : voted_state == EVAL2 ? 2'd1 : 2'd2)) ||
            (voted_read && voted_word == 2'd3)) begin
            errors++;
            $display("flatten_tb: ERROR cycle %0d stack enables %b%b, voted %b%b, word %0d in state %0d",
                     cycle, dut.stack.wr_en, dut.stack.rd_en, voted_write, voted_read, voted_word, voted_state);
        end
        if ((^{in_ready, out_valid, stack_uncorrectable, scrub_corrected, scrub_uncorrectable}) === 1'bx) begin
            errors++;
            $display("flatten_tb: ERROR cycle %0d unknown control output: ready %b, valid %b, stack %b, scrub %b%b",
                     cycle, in_ready, out_valid, stack_uncorrectable, scrub_corrected, scrub_uncorrectable);
        end
        if (voted_pointer > 4'd10) begin
            errors++;
            $display("flatten_tb: ERROR cycle %0d stack pointer %0d", cycle, voted_pointer);
        end
        if (in_valid && in_ready && in_rec[139:137] == 3'd0 && (dut.normal_unit.step != 4'd0 || dut.request_valid)) begin
            errors++;
            $display("flatten_tb: ERROR cycle %0d head taken with a chord in the normal unit", cycle);
        end
    end

    // Flip stored bits through the upset hook of the RAM. A word is upset again only after the lane has
    // rewritten it, so two single upsets never meet in one word.
    bit dirty [512];

    task automatic flip(input int address, input logic [71:0] mask);
        dut.stack.inject_bank    = 0;
        dut.stack.inject_word    = 0;
        dut.stack.inject_address = address;
        dut.stack.inject_mask    = mask;
        dut.stack.inject_request = 1'b1;
        dirty[address] = 1'b1;
    endtask

    always @(posedge clk) if (dut.stack.wr_en[0]) dirty[dut.stack.wr_addr[0]] = 1'b0;

    // Upset one live stack word at a time, stepping through the three words of an entry and all bits
    int next_flip = 0, double_at = -1;

    always @(negedge clk) if (!rst && inject != "none" && voted_pointer != 4'd0 && !flush) begin
        int address, word, position;
        if (inject == "single" && cycle % 7 == 3) begin
            word     = next_flip % 3;
            position = (next_flip / 3) % 72;
            address  = 4 * (int'(voted_pointer) - 1) + word;
            if (!dirty[address]) begin
                flip(address, 72'd1 << position);
                injected++;
                next_flip++;
            end
        end else if (inject == "double" && injected == 0 && cycle >= double_at) begin
            word     = $urandom_range(dut.cubic ? 2 : 1);
            position = $urandom_range(70);
            address  = 4 * (int'(voted_pointer) - 1) + word;
            flip(address, 72'd3 << position);
            injected++;
            $display("flatten_tb: cycle %0d double error in stack word %0d bits %0d and %0d",
                     cycle, address, position, position + 1);
        end
    end

    // Stop a run that has already failed many times over
    always @(posedge clk) if (errors >= 200) begin
        $display("flatten_tb: stopping after %0d errors", errors);
        $display("0 passed, 1 failed");
        $fatal(1, "flatten_tb: %0d errors", errors);
    end

    always @(posedge clk) if (!rst) begin
        cycle++;
        if (dut.stack.rd_valid && dut.stack.rd_corrected)
            corrected_reads++;
        scrub_fixes += int'(scrub_corrected);
        if (voted_state != IDLE) busy_cycles++;
    end

    // Compare the output stream
    int piece_out = 0, chord_index = 0;
    logic quiet = 1'b0;

    always @(posedge clk) if (!rst) begin
        if (out_valid && quiet) begin
            errors++;
            $display("flatten_tb: ERROR cycle %0d output after flush or reset", cycle);
        end
        if (out_valid && out_ready) begin
            last_progress = cycle;
            if (kind_of_chord(out_rec) >= 1 && kind_of_chord(out_rec) <= 3) chord_records++;
            if (piece_out >= piece_start.size() - 1 || chord_index >= chord_start[piece_out + 1]) begin
                errors++;
                $display("flatten_tb: ERROR cycle %0d unexpected record %042h", cycle, out_rec);
            end else if (out_rec !== chords[chord_index]) begin
                errors++;
                if (errors <= 10)
                    $display("flatten_tb: ERROR cycle %0d piece %0d record %0d: got %042h, expected %042h",
                             cycle, piece_out, chord_index - chord_start[piece_out], out_rec,
                             chords[chord_index]);
                chord_index++;
            end else begin
                matched++;
                chord_index++;
            end
            if (piece_out < piece_start.size() - 1 && chord_index == chord_start[piece_out + 1])
                piece_out++;
        end
    end

    // Drive pieces with stalls and occasional flushes
    int piece_in = 0, record_in = 0, flush_piece = -1, reset_piece = -1;

    task automatic abort_piece(input string reason, input bit by_reset);
        in_valid = 1'b0;
        if (by_reset) begin
            rst = 1'b1;
            repeat ($urandom_range(4, 1)) begin
                @(posedge clk);
                #1;
                if (in_ready || out_valid) begin
                    errors++;
                    $display("flatten_tb: ERROR handshake asserted in reset");
                end
            end
            resets++;
        end else begin
            flush = 1'b1;
            @(posedge clk);
            #1;
            flush = 1'b0;
            flushes++;
        end
        quiet = 1'b1;
        $display("flatten_tb: cycle %0d %s in piece %0d (%s)", cycle, by_reset ? "reset" : "flush", piece_in, reason);
        piece_in++;
        record_in = piece_start[piece_in];
        piece_out = piece_in;
        chord_index = chord_start[piece_in];

        // Offer the next record in the first cycle after a reset
        if (by_reset) begin
            if (piece_in < piece_start.size() - 1) begin
                in_valid = 1'b1;
                in_rec   = pieces[record_in];
            end
            rst = 1'b0;
        end
    endtask

    initial begin
        if (!$value$plusargs("pieces=%s", pieces_file)) $fatal(1, "flatten_tb: +pieces= missing");
        if (!$value$plusargs("chords=%s", chords_file)) $fatal(1, "flatten_tb: +chords= missing");
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("in_stall=%d", in_stall)) in_stall = 30;
        if (!$value$plusargs("out_stall=%d", out_stall)) out_stall = 30;
        if (!$value$plusargs("flush_rate=%d", flush_rate)) flush_rate = 0;
        if (!$value$plusargs("reset_rate=%d", reset_rate)) reset_rate = 0;
        if (!$value$plusargs("inject=%s", inject)) inject = "none";
        if (!$value$plusargs("timeout=%d", timeout)) timeout = 20000;
        void'($urandom(seed));
        read_vectors();
        $display("flatten_tb: %0d pieces, %0d piece records, %0d chord records, seed %0d, stalls %0d%%/%0d%%, inject %s",
                 piece_start.size() - 1, pieces.size(), chords.size(), seed, in_stall, out_stall, inject);
        double_at = $urandom_range(2000, 200);

        repeat (4) @(posedge clk);
        rst <= 1'b0;

        while (piece_in < piece_start.size() - 1) begin
            logic accepted, uncorrectable;
            @(posedge clk);
            accepted      = in_valid && in_ready;
            uncorrectable = stack_uncorrectable;
            #1;
            out_ready = $urandom_range(99) >= out_stall;

            if (accepted) begin
                if (kind_of_piece(in_rec) == 0) quiet = 1'b0;
                record_in++;
                last_progress = cycle;
                if (record_in == piece_start[piece_in + 1]) piece_in++;
                in_valid = 1'b0;
            end

            if (uncorrectable) begin
                uncorrectable_seen++;
                $display("flatten_tb: cycle %0d stack_uncorrectable in piece %0d", cycle, piece_in);
                repeat ($urandom_range(5)) @(posedge clk);
                #1;
                abort_piece("uncorrectable stack word", 1'b0);
                continue;
            end

            if (record_in == piece_start[piece_in] && (flush_rate > 0 || reset_rate > 0)) begin
                flush_piece = ($urandom_range(99) < flush_rate) ? piece_in : -1;
                reset_piece = ($urandom_range(99) < reset_rate) ? piece_in : -1;
            end
            if ((flush_piece == piece_in || reset_piece == piece_in) && record_in > piece_start[piece_in] &&
                $urandom_range(9) == 0) begin
                abort_piece("random", reset_piece == piece_in);
                flush_piece = -1;
                reset_piece = -1;
                continue;
            end

            if (!in_valid && piece_in < piece_start.size() - 1 && $urandom_range(99) >= in_stall) begin
                in_valid = 1'b1;
                in_rec   = pieces[record_in];
            end

            if (cycle - last_progress > timeout) begin
                errors++;
                $display("flatten_tb: ERROR no progress for %0d cycles in piece %0d", timeout, piece_in);
                break;
            end
        end

        // Drain the last outputs
        in_valid = 1'b0;
        while (chord_index < chords.size() && cycle - last_progress <= timeout) begin
            @(posedge clk);
            #1;
            out_ready = $urandom_range(99) >= out_stall;
        end
        repeat (20) @(posedge clk);

        if (chord_index != chords.size()) begin
            errors++;
            $display("flatten_tb: ERROR %0d of %0d chord records seen", chord_index, chords.size());
        end
        if (inject == "double" && (injected != 1 || uncorrectable_seen != 1)) begin
            errors++;
            $display("flatten_tb: ERROR double error injected %0d times, stack_uncorrectable seen %0d times",
                     injected, uncorrectable_seen);
        end
        if (inject != "double" && uncorrectable_seen != 0) begin
            errors++;
            $display("flatten_tb: ERROR stack_uncorrectable without a double error");
        end

        $display("flatten_tb: %0d records matched, %0d flushes, %0d resets, %0d upsets, %0d corrected reads, %0d scrub repairs",
                 matched, flushes, resets, injected, corrected_reads, scrub_fixes);
        $display("flatten_tb: %0d cycles, %0d busy, %0d chords", cycle, busy_cycles, chord_records);
        $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
        if (errors != 0) $fatal(1, "flatten_tb: %0d errors", errors);
        $finish;
    end

endmodule
