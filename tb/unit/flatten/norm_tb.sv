// Chord normal testbench

module norm_tb;

    logic               clk = 1'b0;
    logic               rst = 1'b1;
    logic               flush = 1'b0;
    logic               in_valid = 1'b0;
    logic               in_ready;
    logic signed [16:0] dx = '0, dy = '0;
    logic               nx_valid, ny_valid, len_valid;
    logic signed [17:0] normal;
    logic [16:0]        len;

    chord_norm dut (.*);

    always #5 clk = ~clk;

    // Expected results, one chord per line
    logic [16:0] vector_x [$], vector_y [$], expected_len [$];
    logic [17:0] expected_x [$], expected_y [$];

    string vectors_file;
    int    errors = 0, checked = 0, seed, gap, chord = 0, cycles = 0;
    logic [17:0] got_x, got_y;

    task automatic read_vectors();
        int fd, count;
        logic [16:0] a, b, c;
        logic [17:0] d, e;
        fd = $fopen(vectors_file, "r");
        if (fd == 0) $fatal(1, "norm_tb: cannot open %s", vectors_file);
        while (!$feof(fd)) begin
            count = $fscanf(fd, "%h %h %h %h %h\n", a, b, d, e, c);
            if (count != 5) break;
            vector_x.push_back(a);
            vector_y.push_back(b);
            expected_x.push_back(d);
            expected_y.push_back(e);
            expected_len.push_back(c);
        end
        $fclose(fd);
    endtask

    // Collect the three results and compare them at the length
    always @(posedge clk) if (!rst) begin
        cycles++;
        if (nx_valid) got_x = normal;
        if (ny_valid) got_y = normal;
        if (len_valid) begin
            if (checked >= vector_x.size()) begin
                errors++;
                $display("norm_tb: ERROR result without a chord");
            end else if (got_x !== expected_x[checked] || got_y !== expected_y[checked] ||
                         len !== expected_len[checked]) begin
                errors++;
                if (errors <= 10)
                    $display("norm_tb: ERROR d (%0d, %0d): got n (%0d, %0d) L %0d, expected (%0d, %0d) L %0d",
                             $signed(vector_x[checked]), $signed(vector_y[checked]), $signed(got_x),
                             $signed(got_y), len, $signed(expected_x[checked]), $signed(expected_y[checked]),
                             expected_len[checked]);
            end
            checked++;
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", vectors_file)) $fatal(1, "norm_tb: +vectors= missing");
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("gap=%d", gap)) gap = 30;
        void'($urandom(seed));
        read_vectors();
        $display("norm_tb: %0d chords, seed %0d, gaps %0d%%", vector_x.size(), seed, gap);
        repeat (3) @(posedge clk);
        rst <= 1'b0;

        // Offer each chord with random gaps and hold it until taken
        while (chord < vector_x.size()) begin
            @(posedge clk);
            #1;
            if (in_valid && !in_ready) continue;
            if (in_valid) chord++;
            in_valid = 1'b0;
            dx = 'x;
            dy = 'x;
            if (chord < vector_x.size() && $urandom_range(99) >= gap) begin
                in_valid = 1'b1;
                dx = vector_x[chord];
                dy = vector_y[chord];
            end
        end
        in_valid = 1'b0;
        repeat (40) @(posedge clk);

        if (checked != vector_x.size()) begin
            errors++;
            $display("norm_tb: ERROR %0d of %0d results seen", checked, vector_x.size());
        end
        $display("norm_tb: %0d chords checked in %0d cycles", checked, cycles);
        $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
        if (errors != 0) $fatal(1, "norm_tb: %0d errors", errors);
        $finish;
    end

endmodule
