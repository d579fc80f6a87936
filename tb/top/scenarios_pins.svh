// Status spacing, SRAM pin registers and the reset pin

    // Build a list of vertical lines, each its own subpath, stroked by style 0 with butt caps
    task automatic vertical_lines(input int count, input int width);
        logic [15:0] x, top, bottom;
        list_body.delete();
        foreach (style_table[i]) style_table[i] = 64'h0;
        style_table[0] = 64'(width);
        list_body.push_back({4'h1, 60'h0});
        top    = 16'(-400 * 16);
        bottom = 16'(400 * 16);
        for (int line = 0; line < count; line++) begin
            x = 16'((5 * line - 1000) * 16);
            list_body.push_back({4'h2, 28'h0, x, top});
            list_body.push_back({4'h3, 28'h0, x, bottom});
        end
        list_body.push_back({4'hF, 60'h0});
        has_glyphs = 1'b0;
    endtask

    localparam int STATUS_SPACING_LIMIT = 340;

    // A write's last rising edge comes 1,350 ns after it starts, and the domain enters reset 40 to 80 ns later
    localparam real WRITE_TO_RESET = 1410.0;

    // Reset link_tx at chosen columns after a /Q/ while edge packets stream. From column 150 on, the write starts
    // only when the packet already on the link will still be there at the chosen column. Below that, the packet
    // starts after the write has to begin, so the write follows the first /Q/. A reset that cuts no packet in the
    // window is repeated with a new frame.
    task automatic scenario_status_spacing_tx_reset();
        int          targets[8] = '{90, 110, 130, 150, 160, 165, 167, 168};
        real         column_time, correction;
        realtime     start;
        longint      starts, ends, edges, status_count, cut_count, status_column;
        logic [31:0] value;
        bit          ok, fired;
        int          frame, target, landed, hits, attempt;
        begin_test("status_spacing_tx_reset");
        column_time = 25.0 / (1.0 + tx_ppm * 1.0e-6);
        correction  = 0.0;
        hits        = 0;
        vertical_lines(400, 40);
        write_styles();
        stream_shape(1, 256, 0);

        for (attempt = 0; attempt < 14 && hits < 8; attempt++) begin
            frame  = 6100 + attempt;
            target = targets[hits];

            // Start a frame and let its edge packets stream
            starts = receiver.frame_starts;
            ends   = receiver.frame_ends;
            edges  = receiver.edges;
            arm(frame);
            send_list(frame, list_body);
            wait_receiver_frame_start(starts, FRAME_TIMEOUT, ok);
            check(ok, $sformatf("frame %0d did not start", frame));
            if (!ok) break;
            while (receiver.edges < edges + 200 && $realtime < receiver.last_frame_start + 20000.0) #100;

            // Pick the /Q/ and start the write so that the reset lands at the chosen column
            fired = 1'b0;
            while (!fired && receiver.frame_ends == ends) begin
                status_count = receiver.status_columns;
                while (receiver.status_columns == status_count && receiver.frame_ends == ends) #5;
                status_column = receiver.status_column;
                start = receiver.status_time + (target - correction) * column_time - WRITE_TO_RESET;
                wait_until(start);
                fired = receiver.frame_ends == ends && (target < 150 || (receiver.status_column == status_column &&
                        receiver.packet_end_column() >= status_column + target + 1));
            end
            if (!fired) begin
                $display("%t   frame %0d ended before a packet was on the link %0d columns after a /Q/", $realtime,
                         frame, target);
                wait_status(bit_mask(STATUS_ACTIVE), 32'h0, FRAME_TIMEOUT, ok, value);
                comparison.discard();
                continue;
            end

            // Reset link_tx and measure until two more status columns and their /A/ have passed
            cut_count = receiver.packets_cut;
            receiver.restart_spacing();
            receiver.tolerate = 1'b1;
            receiver.restart_sequence();
            reg_write(REG_RESET_CONTROL, bit_mask(1));
            wait_until(host.last_rise + RESET_END);
            status_count = receiver.status_columns;
            while (receiver.status_columns < status_count + 2 && $realtime < host.last_rise + 30000.0) #100;
            #200;
            receiver.tolerate = 1'b0;
            check(receiver.link_up, "output link lost its alignment in a link_tx reset");
            check(receiver.status_columns >= status_count + 2,
                  "fewer than two /Q/ columns within 30 us of a link_tx reset");

            // Judge the widest gaps
            landed = receiver.packets_cut > cut_count ? int'(receiver.cut_after_status) : -1;
            $display("%t   reset aimed at column %0d after /Q/ cut %s, widest gaps /Q/ %0d, /A/ %0d", $realtime,
                     target, landed < 0 ? "no packet" : $sformatf("a packet at column %0d", landed),
                     receiver.widest_status_gap, receiver.widest_align_gap);
            check(receiver.widest_status_gap <= STATUS_SPACING_LIMIT,
                  $sformatf("%0d columns between two /Q/ across a link_tx reset at column %0d after /Q/",
                            receiver.widest_status_gap, landed));
            check(receiver.widest_align_gap <= STATUS_SPACING_LIMIT,
                  $sformatf("%0d columns between two /A/ across a link_tx reset at column %0d after /Q/",
                            receiver.widest_align_gap, landed));
            if (landed >= 0) correction += 0.5 * (landed - target);
            if (landed >= 90 && landed <= 170) hits++;

            // Let the engine finish the aborted frame
            wait_status(bit_mask(STATUS_ACTIVE), 32'h0, FRAME_TIMEOUT, ok, value);
            check(ok, $sformatf("frame %0d still active after the link_tx reset, STATUS %h", frame, value));
            comparison.discard();
        end
        check(hits == 8, $sformatf("%0d of 8 resets cut a packet 90 to 170 columns after /Q/ in %0d frames", hits,
                                   attempt));
        end_test();
    endtask

    // I/O cells of the design, entered by probes bound into the ECP5 primitives
    localparam int IO_CELL_LIMIT = 512;
    localparam int CELL_OUTPUT   = 0;
    localparam int CELL_INPUT    = 1;
    localparam int CELL_BUFFER   = 2;

    int io_cells = 0, io_cells_refused = 0;
    int io_cell_kind[IO_CELL_LIMIT];
    bit io_cell_first[IO_CELL_LIMIT], io_cell_second[IO_CELL_LIMIT], io_cell_pad[IO_CELL_LIMIT];

    function automatic int io_cell_add(input int kind);
        if (io_cells == IO_CELL_LIMIT) begin
            io_cells_refused++;
            return -1;
        end
        io_cell_kind[io_cells] = kind;
        return io_cells++;
    endfunction

    // Output registers (clear or preset) and IFS1P3DX enter {Q, D} and {D, Q}, a BB enters {T, I} and its pad
    bind OFS1P3DX io_cell_probe #(.KIND(0)) io_probe (.first(Q), .second(D), .pad(1'b0));
    bind OFS1P3BX io_cell_probe #(.KIND(0)) io_probe (.first(Q), .second(D), .pad(1'b0));
    bind IFS1P3DX io_cell_probe #(.KIND(1)) io_probe (.first(D), .second(Q), .pad(1'b0));
    bind BB io_cell_probe #(.KIND(2)) io_probe (.first(T), .second(I), .pad(B));

    // Cells whose signal has matched a pin at every sample so far, one mask per pin or per BB
    typedef bit [IO_CELL_LIMIT-1:0] cell_set_t;

    cell_set_t control_cells[22], pad_cells[72], capture_cells[72];
    cell_set_t enable_cells[IO_CELL_LIMIT], data_cells[IO_CELL_LIMIT];
    cell_set_t first_low, first_high;
    bit [21:0] control_low, control_high;
    bit [71:0] dq_low, dq_high;
    bit        io_sampling = 1'b0;
    longint    io_samples = 0;

    function automatic cell_set_t cells_of_kind(input int kind);
        cell_set_t cells = '0;
        for (int c = 0; c < io_cells; c++) cells[c] = io_cell_kind[c] == kind;
        return cells;
    endfunction

    function automatic string control_name(input int position);
        if (position < 20) return $sformatf("sram_a[%0d]", position);
        return position == 20 ? "sram_ce_n" : "sram_we_n";
    endfunction

    // Compare every cell with the pins in the middle of each SRAM clock period
    task automatic sample_io_cells();
        cell_set_t   outputs, firsts, pads;
        bit [21:0]   control;
        bit [71:0]   dq;
        outputs = cells_of_kind(CELL_OUTPUT);
        for (int p = 0; p < 22; p++) control_cells[p] = outputs;
        for (int i = 0; i < 72; i++) begin
            pad_cells[i]     = cells_of_kind(CELL_BUFFER);
            capture_cells[i] = cells_of_kind(CELL_INPUT);
        end
        for (int c = 0; c < IO_CELL_LIMIT; c++) begin
            enable_cells[c] = outputs;
            data_cells[c]   = outputs;
        end
        first_low    = '0;
        first_high   = '0;
        control_low  = '0;
        control_high = '0;
        dq_low       = '0;
        dq_high      = '0;
        io_samples   = 0;

        while (io_sampling) begin
            @(posedge sram_clk);
            #1;
            firsts = '0;
            pads   = '0;
            for (int c = 0; c < io_cells; c++) begin
                firsts[c] = io_cell_first[c];
                pads[c]   = io_cell_pad[c];
            end
            control = {sram_we_n, sram_ce_n, sram_a};
            dq      = sram_dq;
            for (int p = 0; p < 22; p++) control_cells[p] &= ~(firsts ^ {IO_CELL_LIMIT{control[p]}});
            for (int i = 0; i < 72; i++) begin
                pad_cells[i]     &= ~(pads ^ {IO_CELL_LIMIT{dq[i]}});
                capture_cells[i] &= ~(firsts ^ {IO_CELL_LIMIT{dq[i]}});
            end
            for (int c = 0; c < io_cells; c++)
                if (io_cell_kind[c] == CELL_BUFFER) begin
                    enable_cells[c] &= ~(firsts ^ {IO_CELL_LIMIT{io_cell_first[c]}});
                    data_cells[c]   &= ~(firsts ^ {IO_CELL_LIMIT{io_cell_second[c]}});
                end
            first_low    |= ~firsts;
            first_high   |= firsts;
            control_low  |= ~control;
            control_high |= control;
            dq_low       |= ~dq;
            dq_high      |= dq;
            io_samples++;
        end
    endtask

    localparam int LIBRARY_TOP = 262144 - 32;

    // Every SRAM pin must follow an I/O register of its own cell through list writes, glyph loads and frames
    task automatic scenario_sram_io_registers();
        logic [31:0] value;
        bit          ok, enabled, driven, toggled;
        int          unregistered, still, no_pad, no_enable, no_data, no_capture, pads_still, dq_still;
        string       first_control, first_still;
        cell_set_t   pads;
        begin_test("sram_io_registers");
        $display("%t   %0d output registers, %0d IFS1P3DX and %0d BB cells in the design", $realtime,
                 $countones(cells_of_kind(CELL_OUTPUT)), $countones(cells_of_kind(CELL_INPUT)),
                 $countones(cells_of_kind(CELL_BUFFER)));
        check(io_cells_refused == 0, $sformatf("%0d I/O cells beyond the %0d that the probe table holds",
                                               io_cells_refused, IO_CELL_LIMIT));

        // Run SRAM traffic: random words into the last library words, which sets the high address bits, then a
        // list with glyph calls and a second list
        io_sampling = 1'b1;
        fork
            sample_io_cells();
        join_none
        glyph_body.delete();
        for (int i = 0; i < 32; i++) glyph_body.push_back({$urandom, $urandom});
        sender.body = glyph_body;
        sender.send_glyphs(LIBRARY_TOP);
        sender.wait_sent();
        wait_status(bit_mask(STATUS_LIBRARY), bit_mask(STATUS_LIBRARY), 100000.0, ok, value);
        check(ok, $sformatf("glyph library not valid after the load at word %h, STATUS %h", LIBRARY_TOP, value));
        library_loaded = 1'b0;
        start_case(find_case("glyphs"), 6200, 1'b1, ok);
        if (ok) begin
            expect_frame(6200, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
        end
        start_case(find_case("many_paths"), 6201, 1'b1, ok);
        if (ok) begin
            expect_frame(6201, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
        end
        io_sampling = 1'b0;
        #20;
        $display("%t   %0d SRAM clocks sampled", $realtime, io_samples);

        // Address and control
        unregistered  = 0;
        still         = 0;
        first_control = "";
        first_still   = "";
        for (int p = 0; p < 22; p++) begin
            if (control_cells[p] == '0) begin
                if (unregistered == 0) first_control = control_name(p);
                unregistered++;
            end
            if (!(control_low[p] && control_high[p])) begin
                if (still == 0) first_still = control_name(p);
                still++;
            end
        end
        check(unregistered == 0,
              $sformatf("%0d of 22 address and control pins do not follow the Q of an output register, %s first",
                        unregistered, first_control));
        check(still == 0, $sformatf("%0d address and control pins never changed, %s first", still, first_still));

        // Data: the pad's T and I from output registers, the pad read by an input register
        no_pad     = 0;
        no_enable  = 0;
        no_data    = 0;
        no_capture = 0;
        pads_still = 0;
        dq_still   = 0;
        for (int i = 0; i < 72; i++) begin
            pads    = pad_cells[i];
            enabled = 1'b0;
            driven  = 1'b0;
            toggled = 1'b0;
            for (int c = 0; c < io_cells; c++)
                if (pads[c]) begin
                    if (enable_cells[c] != '0) enabled = 1'b1;
                    if (data_cells[c] != '0) driven = 1'b1;
                    if (first_low[c] && first_high[c]) toggled = 1'b1;
                end
            if (pads == '0) no_pad++;
            else begin
                if (!enabled) no_enable++;
                if (!driven) no_data++;
                if (!toggled) pads_still++;
            end
            if (capture_cells[i] == '0) no_capture++;
            if (!(dq_low[i] && dq_high[i])) dq_still++;
        end
        check(no_pad == 0, $sformatf("%0d of 72 sram_dq bits have no BB pad", no_pad));
        check(no_enable == 0, $sformatf("%0d sram_dq pads have a T input that does not follow the Q of an output register",
                                        no_enable));
        check(no_data == 0, $sformatf("%0d sram_dq pads have an I input that does not follow the Q of an output register",
                                      no_data));
        check(no_capture == 0, $sformatf("%0d of 72 sram_dq bits are not the D of an IFS1P3DX", no_capture));
        check(pads_still == 0, $sformatf("%0d sram_dq pads never changed their T input", pads_still));
        check(dq_still == 0, $sformatf("%0d sram_dq bits never changed", dq_still));
        end_test();
    endtask

    function automatic int text_position(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part) return i;
        return -1;
    endfunction

    // Read the pull mode from the line of a constraint file that starts with the port
    task automatic read_pull(input string path, input string line_start, output bit found, output string pull);
        int    handle, position, last;
        string line;
        found = 1'b0;
        pull  = "";
        handle = $fopen(path, "r");
        if (handle == 0) return;
        while ($fgets(line, handle) > 0) begin
            if (text_position(line, line_start) != 0) continue;
            found    = 1'b1;
            position = text_position(line, "PULLMODE=");
            if (position < 0) continue;
            position += 9;
            last = position;
            while (last < line.len() && line[last] != " " && line[last] != "," && line[last] != ";" &&
                   line[last] != "\n" && line[last] != "\r")
                last++;
            if (last > position) pull = line.substr(position, last - 1);
        end
        $fclose(handle);
    endtask

    // The host's reset driver off leaves reset_n at the board pull of the pin table. This scenario resets the
    // whole device and repeats a shortened SRAM fill, so it must be the last one of its run.
    task automatic scenario_reset_n_undriven();
        string       pin_table, lpf, table_pull, lpf_pull;
        bit          table_found, lpf_found, ok, in_reset;
        logic        level;
        logic [31:0] value, counters[COUNTERS];
        longint      commands, starts, status_count;
        realtime     released;
        begin_test("reset_n_undriven");
        pin_table = "constraints/pins.csv";
        lpf       = "constraints/sarria_top.lpf";
        void'($value$plusargs("pin_table=%s", pin_table));
        void'($value$plusargs("lpf=%s", lpf));

        // Take the pull from the pin table and the LPF
        read_pull(pin_table, "reset_n,", table_found, table_pull);
        read_pull(lpf, "IOBUF PORT \"reset_n\"", lpf_found, lpf_pull);
        check(table_found, {"no row for reset_n in ", pin_table});
        check(lpf_found, {"no IOBUF line for reset_n in ", lpf});
        check(table_pull == lpf_pull, $sformatf("reset_n has PULLMODE %s in %s and %s in %s", table_pull, pin_table,
                                                lpf_pull, lpf));
        if (table_pull == "") table_pull = "not given";
        $display("%t   reset_n pull mode %s", $realtime, table_pull);
        check(table_pull == "UP" || table_pull == "DOWN",
              $sformatf("reset_n floats with the host's driver off, pull mode %s", table_pull));
        if (!table_found || table_pull != lpf_pull || (table_pull != "UP" && table_pull != "DOWN")) begin
            end_test();
            return;
        end
        level = table_pull == "UP";

        // Release the host's driver while a valid frame is on the output link
        ensure_valid_flag();
        check(output_invalid === 1'b0, "output_invalid set before the host's driver was released");
        receiver.tolerate = 1'b1;
        receiver.restart_sequence();
        starts       = receiver.frame_starts;
        status_count = receiver.status_columns;
        released     = $realtime;
        reset_n      = level;
        $display("%t   host reset driver off, reset_n at %b", $realtime, level);

        // The device must hold its reset state
        #2000;
        commands = sram.commands;
        check(output_invalid === 1'b1, "output_invalid clear with the host's reset driver off");
        check(status === 4'b0000, $sformatf("status pins %b with the host's reset driver off", status));
        reg_read(REG_ID, value);
        check(value == 32'hFFFFFFFF, $sformatf("register port answers with the host's reset driver off, ID reads %h",
                                               value));
        in_reset = value == 32'hFFFFFFFF && output_invalid === 1'b1;
        #20000;
        check(sram.commands == commands, $sformatf("%0d SRAM commands with the host's reset driver off",
                                                   sram.commands - commands));
        check(receiver.frame_starts == starts, "output link started a frame with the host's reset driver off");
        check(!receiver.valid_rose_between(released, $realtime) &&
              (receiver.status_columns == status_count || !receiver.status_valid),
              "output link shows the valid flag with the host's reset driver off");

        // Drive reset_n high again; the device starts as after power-up, with a shortened fill
        reset_n       = 1'b1;
        reset_release = $realtime;
        $display("%t   host reset driver on, reset_n high", $realtime);
        if (!in_reset) begin
            receiver.tolerate = 1'b0;
            end_test();
            return;
        end
        #1000;
        reg_read(REG_ID, value);
        check(value == ENGINE_ID, $sformatf("ID reads %h after reset_n rose", value));
        shorten_fill();
        wait_until(fill_end + 20000.0);
        wait_status(bit_mask(STATUS_INPUT_UP), bit_mask(STATUS_INPUT_UP), 200000.0, ok, value);
        check(ok, $sformatf("input link not up after the SRAM fill, STATUS %h", value));
        receiver.tolerate = 1'b0;
        read_counters(counters);
        check_counters_zero(counters, "device reset");
        check(counters[LAST_FRAME_EDGES] == 0,
              $sformatf("LAST_FRAME_EDGES reads %0d after the device reset", counters[LAST_FRAME_EDGES]));
        library_loaded = 1'b0;

        // Render a frame
        start_case(find_case("joins"), 6300, 1'b1, ok);
        if (ok) begin
            expect_frame(6300, FRAME_VALID, 0, FRAME_TIMEOUT);
            check_done(1'b1, 0);
            check_valid_flag(1'b1);
        end
        end_test();
    endtask
