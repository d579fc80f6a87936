// Comparison of output frames with the model

module edge_checker;
    import link_code::*;

    // Expected stream of one frame
    logic [79:0] expected[$];
    int          expected_count = 0;
    bit          expected_valid = 1'b0;

    // Result of the last frame
    logic [63:0] end_word;
    int          received = 0;
    bit          frame_seen = 1'b0, end_seen = 1'b0;
    bit          end_status_seen = 1'b0, end_status_valid = 1'b0;
    realtime     start_time = 0.0, end_time = 0.0;
    longint      frames_checked = 0;

    // Read the model's edge stream: 20 hex digits a line, then END <count> <valid>
    task automatic load(input string path, output bit ok, output string why);
        int          handle, fields, count, valid;
        string       line, word;
        logic [79:0] value;
        expected.delete();
        ok  = 1'b0;
        why = "";
        handle = $fopen(path, "r");
        if (handle == 0) begin
            why = {"cannot open ", path};
            return;
        end
        while ($fgets(line, handle) > 0) begin
            if (line.len() >= 3 && line.substr(0, 2) == "END") begin
                fields = $sscanf(line, "%s %d %d", word, count, valid);
                if (fields != 3) break;
                expected_count = count;
                expected_valid = valid != 0;
                ok = expected.size() == count;
                if (!ok) why = $sformatf("%s: END says %0d edges, file holds %0d", path, count, expected.size());
                $fclose(handle);
                return;
            end
            if ($sscanf(line, "%h", value) != 1 || line.len() < 20) begin
                why = {path, ": unparsed line ", line};
                $fclose(handle);
                return;
            end
            expected.push_back(value);
        end
        why = {path, ": no END line"};
        $fclose(handle);
    endtask

    task automatic next_item(input realtime deadline, output bit got, output item_t item);
        got = 1'b0;
        while (receiver.items.size() == 0) begin
            if ($realtime >= deadline) return;
            #50;
        end
        item = receiver.items.pop_front();
        got  = 1'b1;
    endtask

    // One process judges frames, so callers only post a request and wait
    event        request_start, request_done;
    logic [15:0] request_frame;
    frame_mode_t request_mode;
    int          request_cause;
    realtime     request_timeout;
    bit          result_pass;
    string       result_why;

    initial forever begin
        @(request_start);
        run_check(request_frame, request_mode, request_cause, request_timeout, result_pass, result_why);
        -> request_done;
    end

    // Take the next frame from the output link and judge it against the expected stream
    task automatic check_frame(input logic [15:0] frame, input frame_mode_t mode, input int cause,
                               input realtime timeout, output bit pass, output string why);
        request_frame   = frame;
        request_mode    = mode;
        request_cause   = cause;
        request_timeout = timeout;
        -> request_start;
        @(request_done);
        pass = result_pass;
        why  = result_why;
    endtask

    task automatic run_check(input logic [15:0] frame, input frame_mode_t mode, input int cause,
                             input realtime timeout, output bit pass, output string why);
        item_t       item;
        logic [79:0] value;
        longint      stamp;
        bit          got, started;
        realtime deadline;
        int      mismatches;
        deadline   = $realtime + timeout;
        pass       = 1'b0;
        why        = "";
        started    = 1'b0;
        received   = 0;
        mismatches = 0;
        frame_seen = 1'b0;
        end_seen   = 1'b0;
        end_word   = '0;
        end_status_seen  = 1'b0;
        end_status_valid = 1'b0;
        forever begin
            next_item(deadline, got, item);
            if (!got) begin
                if (started) why = $sformatf("no FRAME_END after %0d edges", received);
                else why = "no FRAME_START";
                return;
            end
            value = item[143:64];
            stamp = item[63:0];
            case (item[146:144])
                ITEM_FRAME_START: begin
                    if (started) begin
                        why = $sformatf("FRAME_START of frame %0d inside frame %0d", value[15:0], frame);
                        receiver.items.push_front(item);
                        return;
                    end
                    if (value[15:0] != frame) begin
                        why = $sformatf("FRAME_START of frame %0d, expected %0d", value[15:0], frame);
                        return;
                    end
                    started    = 1'b1;
                    frame_seen = 1'b1;
                    start_time = real'(stamp) / 1000.0;
                end
                ITEM_EDGE: begin
                    if (!started) begin
                        why = "edge outside a frame";
                        return;
                    end
                    if (mode == FRAME_VALID || mode == FRAME_ABORTED) begin
                        if (received >= expected.size()) begin
                            if (mismatches == 0)
                                why = $sformatf("edge %0d %h beyond the %0d expected", received, value,
                                                expected.size());
                            mismatches++;
                        end else if (value != expected[received]) begin
                            if (mismatches == 0)
                                why = $sformatf("edge %0d is %h, expected %h", received, value,
                                                expected[received]);
                            mismatches++;
                        end
                    end
                    received++;
                end
                ITEM_FRAME_END: begin
                    if (!started) begin
                        why = "FRAME_END without FRAME_START";
                        return;
                    end
                    end_seen = 1'b1;
                    end_word = value[63:0];
                    end_time = real'(stamp) / 1000.0;
                    frames_checked++;
                    if (mismatches > 0) begin
                        why = $sformatf("%0d wrong edges, first: %s", mismatches, why);
                        return;
                    end
                    if (end_word[15:0] != frame) begin
                        why = $sformatf("FRAME_END of frame %0d", end_word[15:0]);
                        return;
                    end
                    if (end_word[63:32] != received) begin
                        why = $sformatf("FRAME_END counts %0d edges, %0d received", end_word[63:32], received);
                        return;
                    end
                    if (end_word[31:24] != 0 || end_word[19:17] != 0) begin
                        why = $sformatf("FRAME_END reserved bits set, %h", end_word);
                        return;
                    end
                    case (mode)
                        FRAME_VALID: begin
                            if (!end_word[16] || end_word[23:20] != 0)
                                why = $sformatf("frame ended invalid, cause %0d, after %0d edges", end_word[23:20],
                                                received);
                            else if (received != expected.size() || !expected_valid)
                                why = $sformatf("%0d edges, expected %0d", received, expected.size());
                            else begin
                                wait_end_status(int'(value[79:64]));
                                if (!end_status_seen)
                                    why = "no status column after FRAME_END, so the rasterizer cannot take the frame";
                                else if (!end_status_valid)
                                    why = "the first status column after FRAME_END shows the valid flag clear";
                            end
                        end
                        FRAME_LIST_ERROR:
                            if (end_word[16] || end_word[23:20] != 7)
                                why = $sformatf("frame ended with valid %0d cause %0d, expected invalid cause 7",
                                                end_word[16], end_word[23:20]);
                        FRAME_ABORTED:
                            if (end_word[16] || end_word[23:20] != cause)
                                why = $sformatf("frame ended with valid %0d cause %0d, expected invalid cause %0d",
                                                end_word[16], end_word[23:20], cause);
                        default: ;
                    endcase
                    pass = why == "";
                    return;
                end
                ITEM_LINK_DOWN: begin
                    if (started && mode == FRAME_VALID) begin
                        why = "output link lost inside the frame";
                        return;
                    end
                end
                default: ;
            endcase
        end
    endtask

    // Wait for the first status column after a FRAME_END, which comes within 8.5 us unless the link fails
    task automatic wait_end_status(input int index);
        realtime deadline;
        deadline = $realtime + 20000.0;
        while (!receiver.end_status.exists(index) && $realtime < deadline) #100;
        end_status_seen  = receiver.end_status.exists(index) && receiver.end_status[index][1];
        end_status_valid = receiver.end_status.exists(index) && receiver.end_status[index][0];
    endtask

    // Drop whatever the output link has delivered so far
    task automatic discard();
        receiver.items.delete();
    endtask

endmodule
