// Self-test of the testbench's link models

module tb_link_selftest;
    import link_code::*;

    logic       link_clk;
    logic [7:0] link_data;

    link_sender sender (.rx_clk(link_clk), .rx_data(link_data));

    link_receiver receiver (.tx_clk(link_clk), .tx_data(link_data));

    edge_checker comparison ();

    int    passed = 0, failed = 0;
    string expected_path = "build/tb/expected/joins.edges";

    task automatic result(input string name, input bit ok, input string why);
        if (ok) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s: %s", name, why);
        end
    endtask

    // Code properties over every data and control byte from both disparities
    task automatic test_code();
        logic        disparity;
        logic [9:0]  symbol;
        logic [10:0] coded, decoded;
        int         ones, run, longest, previous;
        bit         ok;
        string      why;
        ok  = 1'b1;
        why = "";

        // Known symbols, bit a first
        coded = encode(K28_5, 1'b1, 1'b0);
        symbol = coded[9:0];
        if (symbol != 10'b0101111100 || coded[10] != 1'b1) begin
            ok  = 1'b0;
            why = $sformatf("K28.5 from negative disparity is %b", symbol);
        end
        coded = encode(8'hB5, 1'b0, 1'b1);
        symbol = coded[9:0];
        if (symbol != 10'b0101010101) begin
            ok  = 1'b0;
            why = $sformatf("D21.5 is %b", symbol);
        end
        coded = encode(8'h00, 1'b0, 1'b0);
        symbol = coded[9:0];
        if (symbol != 10'b0010111001) begin
            ok  = 1'b0;
            why = $sformatf("D0.0 from negative disparity is %b", symbol);
        end

        // Balance, disparity rule and decoding of every code
        for (int control_bit = 0; control_bit < 2; control_bit++)
            for (int byte_value = 0; byte_value < 256; byte_value++)
                for (int start = 0; start < 2; start++) begin
                    if (control_bit == 1 && !valid_control(8'(byte_value))) continue;
                    coded  = encode(8'(byte_value), control_bit[0], start[0]);
                    symbol = coded[9:0];
                    ones   = $countones(symbol);
                    if (!(ones == 5 || (ones == 6 && start == 0) || (ones == 4 && start == 1))) begin
                        ok  = 1'b0;
                        why = $sformatf("code %0d.%02h from disparity %0d has %0d ones", control_bit, byte_value,
                                        start, ones);
                    end
                    decoded = decode(symbol, start[0]);
                    if (decoded != {1'b1, coded[10], control_bit[0], 8'(byte_value)}) begin
                        ok  = 1'b0;
                        why = $sformatf("code %0d.%02h does not decode", control_bit, byte_value);
                    end
                    if (is_comma(symbol) != (control_bit == 1 && byte_value == 8'hBC)) begin
                        ok  = 1'b0;
                        why = $sformatf("comma test wrong on %0d.%02h", control_bit, byte_value);
                    end
                end

        // No run longer than five in a random data stream
        disparity = 1'b0;
        run       = 0;
        longest   = 0;
        previous  = -1;
        repeat (20000) begin
            coded     = encode(8'($urandom), 1'b0, disparity);
            symbol    = coded[9:0];
            disparity = coded[10];
            for (int i = 0; i < 10; i++) begin
                run      = symbol[i] == previous ? run + 1 : 1;
                previous = symbol[i];
                if (run > longest) longest = run;
            end
        end
        if (longest > 5) begin
            ok  = 1'b0;
            why = $sformatf("run of %0d equal bits", longest);
        end
        result("code_8b10b", ok, why);

        // CRC of the usual check string
        begin
            logic [31:0] crc;
            string       text = "123456789";
            crc = 32'hFFFFFFFF;
            for (int i = 0; i < text.len(); i++) crc = crc_byte(crc, text[i]);
            crc ^= 32'hFFFFFFFF;
            result("crc32", crc == 32'hCBF43926, $sformatf("CRC-32 of 123456789 is %h", crc));
        end
    endtask

    // Send a frame as the engine would; faults: 1 wrong edge, 2 bad CRC, 3 sequence gap, 4 wrong count,
    // 5 valid flag clear in the status column after FRAME_END
    logic [7:0] bytes[$];

    task automatic send_frame(input logic [15:0] frame, input int fault);
        logic [79:0] value;
        logic [63:0] word;
        int          first, count, total;
        total = comparison.expected.size();
        sender.words.delete();
        sender.words.push_back({48'h0, frame});
        sender.send_packet(PACKET_FRAME_START, 0, 1, 32'h0, 1'b0);
        first = 0;
        while (first < total) begin
            count = total - first > 64 ? 64 : total - first;
            bytes.delete();
            for (int n = 0; n < count; n++) begin
                value = comparison.expected[first + n];
                if (fault == 1 && first + n == 5) value ^= 80'h10;
                for (int b = 0; b < 10; b++) bytes.push_back(value[8 * b +: 8]);
            end
            while (bytes.size() % 8 != 0) bytes.push_back(8'h00);
            sender.words.delete();
            for (int w = 0; w < bytes.size() / 8; w++) begin
                for (int b = 0; b < 8; b++) word[8 * b +: 8] = bytes[8 * w + b];
                sender.words.push_back(word);
            end
            if (fault == 3 && first > 0) sender.next_sequence++;
            sender.send_packet(PACKET_EDGES, 0, sender.words.size(), 32'(count), fault == 2 && first > 0);
            first += count;
        end
        sender.words.delete();
        sender.words.push_back({32'(fault == 4 ? total + 1 : total), 15'h0, 1'b1, frame});
        sender.send_packet(PACKET_FRAME_END, 0, 1, 32'h0, 1'b0);
        sender.push_fill(4);
        sender.push_status(fault != 5, frame);
    endtask

    task automatic test_frame(input string name, input int fault);
        bit     pass;
        string  why;
        longint errors;
        errors = receiver.errors;
        send_frame(16'd42, fault);
        comparison.check_frame(16'd42, FRAME_VALID, 0, 200000.0, pass, why);
        sender.wait_sent();
        #2000;
        if (fault == 0 && why != "")
            result(name, 1'b0, why);
        else if (fault == 0)
            result(name, receiver.errors == errors, receiver.last_error);
        else if (fault == 2 || fault == 3)
            result(name, receiver.errors > errors, "receiver did not flag the packet");
        else
            result(name, !pass, "checker accepted the frame");
        $display("  %s: checker said \"%s\", receiver errors %0d", name, why, receiver.errors - errors);
        comparison.discard();
    endtask

    initial begin
        bit    ok;
        string why;
        void'($value$plusargs("expected=%s", expected_path));
        receiver.status_limit = 1.0e12;
        sender.base_ppm       = 250.0;
        sender.wander_ppm     = 40.0;
        test_code();
        comparison.load(expected_path, ok, why);
        result("load_expected", ok, why);

        // Wait for alignment, then one good frame and one of each fault
        #20000;
        result("receiver_alignment", receiver.link_up, "receiver did not align on the sender's stream");
        test_frame("good_frame", 0);
        test_frame("wrong_edge_caught", 1);
        test_frame("bad_crc_caught", 2);
        test_frame("sequence_gap_caught", 3);
        receiver.restart_sequence();
        test_frame("wrong_count_caught", 4);
        test_frame("invalid_status_caught", 5);
        test_frame("good_frame_again", 0);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) $fatal(1, "link model self-test failed");
        $finish;
    end

endmodule
