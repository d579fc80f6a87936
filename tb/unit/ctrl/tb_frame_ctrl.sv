// Frame control testbench

`timescale 1ns / 1ps

module tb_frame_ctrl;

    `include "ctrl_check.svh"

    localparam logic [2:0] LIST_REQ     = 3'd0;
    localparam logic [2:0] LIST_DONE    = 3'd1;
    localparam logic [2:0] LIST_POISON  = 3'd2;
    localparam logic [2:0] GLYPH_REQ    = 3'd3;
    localparam logic [2:0] GLYPH_DONE   = 3'd4;
    localparam logic [2:0] GLYPH_POISON = 3'd5;

    localparam int EVENTS = 4;

    // Engine clocks a counter read may take: the zero walk after a reset or one update in flight, then its own
    // read of the counter RAM
    localparam int COUNTER_WAIT = 24;

    int slowest_counter = 0;

    // Clocks and resets; the sram clock runs 100 ppm away from the link_rx clock, with another phase
    logic clk = 1'b0, clk_link = 1'b0, clk_sram = 1'b0;
    logic rst = 1'b0, rst_device = 1'b0;
    logic rst_lock;

    assign rst_lock = rst_device;

    always #6.667 clk      = ~clk;
    always #5.0   clk_link = ~clk_link;

    initial begin
        #1.7;
        forever #(5.0 * (1.0 + 100.0e-6)) clk_sram = ~clk_sram;
    end

    initial begin
        #1;
        rst        = 1'b1;
        rst_device = 1'b1;
    end

    // Device under test
    logic              rx_pll_locked = 1'b0, rx_aligned = 1'b0, rx_alive_toggle = 1'b0;
    logic              rx_evt_crc_toggle = 1'b0, rx_evt_seq_toggle = 1'b0, rx_evt_refused_toggle = 1'b0;
    logic              rx_evt_header_toggle = 1'b0, sram_header_taken_toggle = 1'b0, sram_header_left_toggle = 1'b0;
    logic              rst_link_rx = 1'b0, rst_sram = 1'b0;
    logic              bufmsg_valid = 1'b0, bufmsg_ready;
    logic [2:0]        bufmsg_kind = '0;
    logic [1:0]        bufmsg_buffer = '0;
    logic [15:0]       bufmsg_frame = '0;
    logic              grant_valid, grant_ready = 1'b1, grant_ok;
    logic [1:0]        grant_buffer;
    logic              sram_rst_evt = 1'b0;
    logic              armed = 1'b0;
    logic [15:0]       armed_frame = '0;
    logic              copy_req;
    logic              cw_valid = 1'b0, cw_ready;
    logic [7:0]        cw_addr = '0;
    logic [63:0]       cw_data = '0;
    logic              cw_uncorrectable = 1'b0;
    logic              copy_taken;
    logic              frame_done_evt, frame_done_valid;
    logic [3:0]        frame_done_cause;
    logic [31:0]       frame_done_edges;
    logic              frame_active, out_valid, input_up, list_waiting, glyphs_valid, copying, uncorrectable_seen;
    logic              ctr_req = 1'b0;
    logic [4:0]        ctr_index = '0;
    logic              ctr_resp_valid;
    logic [31:0]       ctr_resp_data;
    logic              ctr_clear = 1'b0;
    logic [4:0]        ctr_clear_index = '0;
    logic [15:0]       watchdog_period = 16'd0, frame_time_limit = 16'd0;
    logic              frame_start;
    logic [1:0]        frame_buffer;
    logic [15:0]       frame_number;
    logic              fetch_done = 1'b0, list_error = 1'b0, fetch_uncorrectable = 1'b0, lane_uncorrectable = 1'b0;
    logic              seq_mismatch = 1'b0, frame_drained = 1'b0;
    logic [31:0]       frame_edge_count = '0;
    logic [EVENTS-1:0] corrected_evt = '0, uncorrectable_evt = '0;
    logic              flush;
    logic              style_we;
    logic [7:0]        style_addr;
    logic [63:0]       style_wdata;
    logic              frame_rec_valid, frame_rec_ready = 1'b1;
    logic [1:0]        frame_rec_tag;
    logic [71:0]       frame_rec_code0, frame_rec_code1;
    logic              tx_abort = 1'b0;
    logic              heartbeat;

    frame_ctrl #(.EVENTS(EVENTS)) dut (.*);

    // Input link levels and the alive toggle, in the link_rx clock
    logic link_alive = 1'b0;
    int   link_count = 0;

    always @(posedge clk_link) begin
        link_count <= link_count + 1;
        if (link_alive && link_count % 64 == 0) rx_alive_toggle <= !rx_alive_toggle;
    end

    task automatic link_up();
        rx_pll_locked = 1'b1;
        rx_aligned    = 1'b1;
        link_alive    = 1'b1;
        wait (input_up);
    endtask

    // Move to just after the next rising edge
    task automatic step();
        @(posedge clk);
        #1;
    endtask

    // Buffer messages from the sram side
    typedef struct packed {
        logic [2:0]  kind;
        logic [1:0]  buffer;
        logic [15:0] frame;
    } message_t;

    message_t to_engine[$];
    int       grants_ok = 0;
    logic [1:0] last_grant;
    logic       last_grant_ok;
    int         grant_count = 0;

    // Inputs change just after the rising edge; outputs are sampled at the falling edge
    logic message_fire = 1'b0;

    always @(negedge clk) begin
        message_fire = bufmsg_valid && bufmsg_ready;
        if (grant_valid && grant_ready) begin
            grant_count++;
            last_grant    = grant_buffer;
            last_grant_ok = grant_ok;
        end
    end

    // The stand-ins move half a step before the test sequence, so its direct drives win
    always @(posedge clk) begin
        #0.5;
        if (message_fire) void'(to_engine.pop_front());
        message_fire = 1'b0;
        if (to_engine.size() != 0 && !rst) begin
            bufmsg_valid  = 1'b1;
            bufmsg_kind   = to_engine[0].kind;
            bufmsg_buffer = to_engine[0].buffer;
            bufmsg_frame  = to_engine[0].frame;
        end else begin
            bufmsg_valid = 1'b0;
        end
    end

    task automatic send(input logic [2:0] kind, input logic [1:0] buffer, input logic [15:0] frame);
        to_engine.push_back('{kind: kind, buffer: buffer, frame: frame});
    endtask

    task automatic drain_messages();
        int waited = 0;
        while ((to_engine.size() != 0 || bufmsg_valid) && waited < 1000) begin
            step();
            waited++;
        end
        step();
    endtask

    // Ask for a buffer and complete a list in it
    task automatic complete_list(input logic [15:0] frame, output logic [1:0] buffer);
        int grants_before;
        grants_before = grant_count;
        send(LIST_REQ, 2'd0, frame);
        drain_messages();
        check(grant_count == grants_before + 1 && last_grant_ok, $sformatf("buffer granted for frame %0d", frame));
        buffer = last_grant;
        send(LIST_DONE, buffer, frame);
        drain_messages();
    endtask

    // Style copy source
    logic [63:0] style_source [256];
    int          copy_gap_max  = 3;
    int          copy_stop_at  = 256;
    int          copy_bad_word = -1;
    int          copy_bad_addr = -1;
    int          copies        = 0;

    logic copy_seen = 1'b0;

    always @(negedge clk) if (copy_req) copy_seen = 1'b1;

    initial begin
        for (int i = 0; i < 256; i++) style_source[i] = random64();
        forever begin
            step();
            if (copy_seen) begin
                copy_seen = 1'b0;
                copies++;
                for (int i = 0; i < copy_stop_at; i++) begin
                    repeat ($urandom_range(copy_gap_max)) step();
                    cw_valid         = 1'b1;
                    cw_addr          = (i == copy_bad_addr) ? 8'(i + 1) : 8'(i);
                    cw_data          = style_source[i];
                    cw_uncorrectable = (i == copy_bad_word);
                    step();
                    cw_valid         = 1'b0;
                    cw_uncorrectable = 1'b0;
                end
            end
        end
    end

    // Active style table as the lanes would hold it
    logic [63:0] style_seen [256];
    int          style_writes = 0;

    always @(negedge clk)
        if (style_we) begin
            style_seen[style_addr] = style_wdata;
            style_writes++;
        end

    // Data plane stand-in
    int   render_cycles = 100;
    int   edges_to_send = 1234;
    int   inject_cause  = 0;
    int   starts        = 0;
    int   flush_cycles  = 0;
    int   flush_runs    = 0;
    int   style_writes_at_start;
    logic last_flush = 1'b0;

    logic start_seen = 1'b0;

    always @(negedge clk) begin
        if (flush) flush_cycles++;
        if (flush && !last_flush) flush_runs++;
        last_flush = flush;
        if (frame_start) begin
            start_seen = 1'b1;
            starts++;
            style_writes_at_start = style_writes;
        end
    end

    initial begin
        forever begin
            step();
            if (start_seen) begin
                start_seen = 1'b0;
                for (int i = 0; i < render_cycles && !flush; i++) step();
                if (!flush) begin
                    case (inject_cause)
                        2: fetch_uncorrectable = 1'b1;
                        3: seq_mismatch        = 1'b1;
                        7: list_error          = 1'b1;
                        8: lane_uncorrectable  = 1'b1;
                        default: fetch_done    = 1'b1;
                    endcase
                    step();
                    {fetch_uncorrectable, seq_mismatch, list_error, lane_uncorrectable, fetch_done} = '0;
                    if (inject_cause == 0) begin
                        for (int i = 0; i < 5 && !flush; i++) step();
                        if (!flush) begin
                            frame_drained    = 1'b1;
                            frame_edge_count = 32'(edges_to_send);
                            step();
                            frame_drained = 1'b0;
                        end
                    end
                end
            end
        end
    end

    // Records to link_tx and frame ends to the reg side
    typedef struct packed {
        logic [1:0]  tag;
        logic [71:0] code;
        logic [63:0] data;
        int          start_pulses;
    } record_t;

    record_t records[$];
    record_t done_events[$];
    int      rec_ready_percent = 100;

    always @(posedge clk) begin
        #0.5 frame_rec_ready = ($urandom_range(99) < rec_ready_percent);
    end

    int start_records = 0;

    always @(negedge clk) begin
        if (frame_rec_valid && frame_rec_ready && frame_rec_tag == 2'd1) start_records++;
        if (frame_start && start_records <= starts_checked) start_before_record++;
        if (frame_start) starts_checked++;
        if (frame_rec_valid && frame_rec_ready)
            records.push_back('{tag: frame_rec_tag, code: frame_rec_code0, data: frame_rec_code0[63:0], start_pulses: starts});
        if (frame_done_evt)
            done_events.push_back('{tag: 2'(frame_done_valid), code: '0, data: {28'd0, frame_done_cause, frame_done_edges},
                                    start_pulses: starts});
    end

    // Wait for the end of the current frame and check it
    task automatic expect_frame_end(input logic valid, input logic [3:0] cause, input logic [15:0] frame, input string what);
        int waited = 0;
        record_t done_event;
        while (done_events.size() == 0 && waited < 200000) begin
            step();
            waited++;
        end
        if (done_events.size() == 0) begin
            check(1'b0, {what, ": frame never ended"});
            return;
        end
        done_event = done_events.pop_front();
        check(done_event.tag[0] == valid, $sformatf("%s: frame ended valid=%0d", what, done_event.tag[0]));
        check(done_event.data[35:32] == cause, $sformatf("%s: cause %0d, wanted %0d", what, done_event.data[35:32], cause));
        check(!frame_active, {what, ": engine idle after the frame"});
        if (cause != 4'd6) begin
            record_t start_record, end_record;
            check(records.size() == 2, $sformatf("%s: %0d records, wanted start and end", what, records.size()));
            if (records.size() == 2) begin
                start_record = records.pop_front();
                end_record   = records.pop_front();
                check(start_record.tag == 2'd1 && start_record.data[15:0] == frame, {what, ": start record"});
                check(end_record.tag == 2'd2 && end_record.data[15:0] == frame, {what, ": end record"});
                check(end_record.data[16] == valid && end_record.data[23:20] == cause, {what, ": end record flags"});
                check(start_record.code == encode(start_record.data) && end_record.code == encode(end_record.data),
                      {what, ": records are clean codewords"});
                if (valid) check(end_record.data[63:32] == 32'(edges_to_send), {what, ": edge count in the end record"});
            end
        end
        records.delete();
    endtask

    // Counter access
    task automatic read_counter(input int index, output logic [31:0] value);
        int waited = 0;
        // Events land in the counters one cycle after they occur
        step();
        ctr_req   = 1'b1;
        ctr_index = 5'(index);
        step();
        ctr_req = 1'b0;
        while (!ctr_resp_valid && waited < COUNTER_WAIT) begin
            step();
            waited++;
        end
        check(ctr_resp_valid, $sformatf("counter %0d answered", index));
        if (waited > slowest_counter) slowest_counter = waited;
        value = ctr_resp_data;
    endtask

    task automatic expect_counter(input int index, input int wanted, input string what);
        logic [31:0] value;
        read_counter(index, value);
        check(value == 32'(wanted), $sformatf("%s: counter %0d is %0d, wanted %0d", what, index, value, wanted));
    endtask

    task automatic clear_counter(input int index);
        ctr_clear       = 1'b1;
        ctr_clear_index = 5'(index);
        step();
        ctr_clear = 1'b0;
    endtask

    task automatic cycles(input int n);
        repeat (n) step();
    endtask

    // Flip a header toggle as its sender does: at an edge of the sender's clock, at least ten link_rx cycles
    // after the last flip of a link_rx toggle or three sram cycles after that of an sram toggle. Then let the
    // pulse land.
    localparam int HEADER = 0, REFUSED = 1, TAKEN = 2, LEFT = 3;

    task automatic flip(input int which);
        if (which == HEADER || which == REFUSED) begin
            @(posedge clk_link);
            #0.2;
            if (which == HEADER) rx_evt_header_toggle = !rx_evt_header_toggle;
            else                 rx_evt_refused_toggle = !rx_evt_refused_toggle;
            repeat (10) @(posedge clk_link);
        end else begin
            @(posedge clk_sram);
            #0.2;
            if (which == TAKEN) sram_header_taken_toggle = !sram_header_taken_toggle;
            else                sram_header_left_toggle  = !sram_header_left_toggle;
            repeat (3) @(posedge clk_sram);
        end
        cycles(5);
    endtask

    // Reset link_rx, sram or both for 25 engine clocks, just over the shortest domain reset of 16 reg clocks
    // (320 ns). The sram reset is reported as the SRAM controller reports it, from three engine clocks after it
    // asserts to eight after it falls.
    task automatic domain_reset(input bit link, input bit sram);
        @(posedge clk_sram);
        #2.1;
        rst_link_rx = link;
        rst_sram    = sram;
        cycles(3);
        sram_rst_evt = sram;
        cycles(22);
        rst_link_rx = 1'b0;
        rst_sram    = 1'b0;
        cycles(8);
        sram_rst_evt = 1'b0;
        cycles(10);
    endtask

    // Reset the engine domain, for 24 engine clocks unless told; the buffer messages in flight are lost with
    // the FIFO. The engine keeps its view of the input link, so it must still read the link up.
    task automatic engine_reset(input int length = 24);
        step();
        rst = 1'b1;
        to_engine.delete();
        cycles(length);
        rst = 1'b0;
        cycles(2);
        if (link_alive) check(input_up, "input link still up after the engine reset");
    endtask

    // Reset link_rx or sram inside an engine reset that starts five engine clocks ahead of it and ends the given
    // number of engine clocks after it
    task automatic domain_reset_in_engine_reset(input bit link, input bit sram, input int tail);
        step();
        rst = 1'b1;
        to_engine.delete();
        cycles(5);
        fork
            domain_reset(link, sram);
            begin
                wait (rst_link_rx || rst_sram);
                wait (!rst_link_rx && !rst_sram);
                cycles(tail);
                rst = 1'b0;
            end
        join
        if (link_alive) check(input_up, "input link still up after the engine reset around a domain reset");
    endtask

    // Note where each rebase falls against the end of an engine reset
    int rebases_in_reset = 0, rebases_at_reset_end = 0, rebases_after_reset = 0;

    always @(negedge clk)
        if (dut.fifo_rebase || dut.sram_rebase) begin
            if (rst)                    rebases_in_reset++;
            else if (dut.engine_rebase) rebases_at_reset_end++;
            else                        rebases_after_reset++;
        end

    // Follow the alive toggle in the engine clock: clocks since its last rise and since its last change, and
    // the phase at which the last reset ended
    int   alive_phase = 0, alive_quiet = 0, alive_changes = 0, reset_end_phase = 0, reset_end_quiet = 0;
    logic alive_level = 1'b0, rst_before = 1'b0;

    always @(negedge clk) begin
        alive_phase = (rx_alive_toggle && !alive_level) ? 0 : alive_phase + 1;
        alive_quiet = (rx_alive_toggle != alive_level) ? 0 : alive_quiet + 1;
        if (rx_alive_toggle != alive_level) alive_changes++;
        alive_level = rx_alive_toggle;
        if (rst_before && !rst) begin
            reset_end_phase = alive_phase;
            reset_end_quiet = alive_quiet;
        end
        rst_before = rst;
    end

    // Count the clocks in which the engine reads the input link up and down while the watch is on
    logic link_watch = 1'b0;
    int   link_up_clocks = 0, link_down_clocks = 0;

    always @(negedge clk)
        if (link_watch) begin
            if (input_up) link_up_clocks++;
            else          link_down_clocks++;
        end

    // Offer the head of the message queue at once, so that it is taken in the first clock after a reset
    task automatic offer_now();
        bufmsg_valid  = 1'b1;
        bufmsg_kind   = to_engine[0].kind;
        bufmsg_buffer = to_engine[0].buffer;
        bufmsg_frame  = to_engine[0].frame;
    endtask

    // Reset the engine, or the whole device, for at least 24 clocks and release it once the alive toggle has
    // last risen, or last changed, the given number of clocks before. Watch the link from the reset on.
    task automatic reset_at_alive_phase(input int clocks, input bit from_rise, input bit device);
        int waited = 0;
        step();
        rst        = 1'b1;
        rst_device = device;
        to_engine.delete();
        link_up_clocks   = 0;
        link_down_clocks = 0;
        link_watch       = 1'b1;
        cycles(24);
        while ((from_rise ? alive_phase : alive_quiet) != clocks && waited < 300) begin
            step();
            waited++;
        end
        rst        = 1'b0;
        rst_device = 1'b0;
    endtask

    // Give up after 20,000 clocks, so that a frame that never starts fails here and the later steps still run
    task automatic wait_start();
        int starts_before, waited;
        starts_before = starts;
        waited        = 0;
        while (starts == starts_before && waited < 20000) begin
            step();
            waited++;
        end
        if (starts == starts_before) check(1'b0, "frame never started");
    endtask

    task automatic arm(input logic [15:0] frame);
        armed_frame = frame;
        armed       = 1'b1;
    endtask

    // Disarm after the copy request, as the register port does
    logic disarm = 1'b0;

    always @(negedge clk) disarm = copy_req;

    always @(posedge clk) begin
        #0.5;
        if (disarm) armed = 1'b0;
    end

    // Checks that hold in every cycle
    int writes_in_render    = 0;
    int start_before_record = 0;
    int starts_checked      = 0;

    always @(negedge clk)
        if (style_we && dut.fsm != 3'd1 && dut.fsm != 3'd2) writes_in_render++;

    logic [1:0]  buffer_a, buffer_b, buffer_c;
    int          took_first = 0, took_second = 0, same_cycle = 0;
    int          start_time = 0, now = 0;

    always @(negedge clk) begin
        now++;
        if (copy_req) start_time = now;
        if (copy_req && bufmsg_valid && bufmsg_kind == LIST_DONE) same_cycle++;
    end
    logic [31:0] value;

    initial begin
        cycles(4);
        rst        = 1'b0;
        rst_device = 1'b0;

        $display("frame_ctrl: access in the first cycle after reset");
        to_engine.push_back('{kind: LIST_REQ, buffer: 2'd0, frame: 16'd1});
        bufmsg_valid  = 1'b1;
        bufmsg_kind   = LIST_REQ;
        bufmsg_buffer = '0;
        bufmsg_frame  = 16'd1;
        message_fire  = 1'b1;
        ctr_req       = 1'b1;
        ctr_index     = 5'd0;
        step();
        ctr_req = 1'b0;
        begin
            int waited = 0;
            while (!ctr_resp_valid && waited < COUNTER_WAIT) begin
                step();
                waited++;
            end
        end
        check(ctr_resp_valid && ctr_resp_data == 0, "counter read in the first cycle after reset");
        drain_messages();
        check(grant_count == 1 && last_grant_ok, "list request in the first cycle after reset granted");
        check(!list_waiting && !frame_active && !out_valid && !glyphs_valid, "status levels after reset");
        send(LIST_POISON, last_grant, 16'd1);
        drain_messages();
        expect_counter(3, 1, "poisoned list counted");
        clear_counter(3);

        $display("frame_ctrl: no frame starts before the input link is up");
        complete_list(16'd2, buffer_a);
        arm(16'd2);
        cycles(50);
        check(copies == 0, "no copy while the input link is down");
        check(!list_waiting, "list completed while the link was down is not kept");
        armed = 1'b0;
        link_up();
        check(!out_valid, "output not valid before the first frame");

        $display("frame_ctrl: normal frame");
        complete_list(16'd3, buffer_a);
        check(list_waiting, "list waiting");
        arm(16'd3);
        expect_frame_end(1'b1, 4'd0, 16'd3, "normal frame");
        check(starts == 1, "one frame start pulse");
        check(style_writes_at_start == 256, $sformatf("%0d style words broadcast before frame_start", style_writes_at_start));
        begin
            int bad = 0;
            for (int i = 0; i < 256; i++) if (style_seen[i] != style_source[i]) bad++;
            check(bad == 0, $sformatf("%0d style words wrong in the active table", bad));
        end
        check(out_valid, "output valid after a valid frame");
        check(!list_waiting, "rendered list freed");
        expect_counter(0, 1, "valid frames");
        check(start_before_record == 0, "frame start record precedes frame_start");

        $display("frame_ctrl: a list whose frame number differs waits");
        complete_list(16'd9, buffer_a);
        arm(16'd8);
        cycles(100);
        check(copies == 1 && list_waiting, "mismatched list waits");
        armed = 1'b0;

        $display("frame_ctrl: two lists complete before a frame, the newer wins");
        complete_list(16'd8, buffer_b);
        expect_counter(2, 1, "older waiting list dropped");
        arm(16'd8);
        expect_frame_end(1'b1, 4'd0, 16'd8, "newer list renders");

        $display("frame_ctrl: newest-list-wins race at the frame start");
        for (int offset = -4; offset <= 4; offset++) begin
            logic [1:0] writing;
            int         waited, dropped_before, starts_before;
            read_counter(2, value);
            dropped_before = int'(value);
            complete_list(16'd20, buffer_a);
            send(LIST_REQ, 2'd0, 16'd21);
            drain_messages();
            writing = last_grant;
            starts_before = starts;
            // Complete the second list near the cycle in which the engine takes the first
            fork
                begin
                    if (offset < 0) cycles(-offset);
                    arm(16'd20);
                end
                begin
                    if (offset > 0) cycles(offset);
                    send(LIST_DONE, writing, 16'd21);
                end
            join
            waited = 0;
            while (starts == starts_before && waited < 2000) begin
                step();
                waited++;
            end
            if (starts != starts_before) begin
                took_first++;
                check(frame_number == 16'd20 && frame_buffer == buffer_a,
                      $sformatf("race %0d: the taken list renders", offset));
                check(list_waiting && dut.buffer_state[writing] == 2'd2,
                      $sformatf("race %0d: the new list waits during the frame", offset));
                expect_frame_end(1'b1, 4'd0, 16'd20, $sformatf("race %0d", offset));
                check(list_waiting, $sformatf("race %0d: new list still waiting after the frame", offset));
                expect_counter(2, dropped_before, $sformatf("race %0d: no list dropped", offset));
            end else begin
                // The second list completed first, so the first was dropped
                took_second++;
                armed = 1'b0;
                check(list_waiting && dut.buffer_state[writing] == 2'd2, $sformatf("race %0d: newer list waits", offset));
                expect_counter(2, dropped_before + 1, $sformatf("race %0d: older list dropped", offset));
            end
            arm(16'd21);
            expect_frame_end(1'b1, 4'd0, 16'd21, $sformatf("race %0d follow-up", offset));
        end
        $display("frame_ctrl: races taken %0d, dropped %0d, completion in the start cycle %0d",
                 took_first, took_second, same_cycle);
        check(took_first > 0 && took_second > 0 && same_cycle > 0, "race sweep covers both outcomes and the start cycle");

        $display("frame_ctrl: abort causes");
        for (int cause = 2; cause <= 8; cause++) begin
            logic [3:0] wanted;
            wanted = (cause == 8) ? 4'd2 : 4'(cause);
            complete_list(16'(30 + cause), buffer_a);
            inject_cause = (cause == 2 || cause == 3 || cause == 7 || cause == 8) ? cause : 0;
            render_cycles = 100;
            if (cause == 5) begin
                frame_time_limit = 16'd1;
                render_cycles    = 2000;
            end
            flush_runs   = 0;
            flush_cycles = 0;
            arm(16'(30 + cause));
            if (cause == 4 || cause == 6) begin
                wait_start();
                cycles(20);
                if (cause == 4) sram_rst_evt = 1'b1;
                else            tx_abort     = 1'b1;
                cycles(6);
                sram_rst_evt = 1'b0;
            end
            expect_frame_end(1'b0, wanted, 16'(30 + cause), $sformatf("abort cause %0d", wanted));
            check(flush_runs == 1 && flush_cycles >= 4, $sformatf("cause %0d: flush held %0d cycles", wanted, flush_cycles));
            check(!out_valid, $sformatf("cause %0d: output not valid", wanted));
            tx_abort         = 1'b0;
            frame_time_limit = 16'd0;
            inject_cause     = 0;
        end
        expect_counter(1, 7, "aborted frames");

        $display("frame_ctrl: errors in the style copy");
        complete_list(16'd40, buffer_a);
        copy_bad_word = 17;
        arm(16'd40);
        expect_frame_end(1'b0, 4'd2, 16'd40, "uncorrectable style word");
        copy_bad_word = -1;
        complete_list(16'd41, buffer_a);
        copy_bad_addr = 100;
        arm(16'd41);
        expect_frame_end(1'b0, 4'd2, 16'd41, "style word with a wrong address");
        copy_bad_addr = -1;
        complete_list(16'd42, buffer_a);
        copy_stop_at = 100;
        arm(16'd42);
        expect_frame_end(1'b0, 4'd5, 16'd42, "style copy that stops");
        copy_stop_at = 256;
        check(uncorrectable_seen, "uncorrectable style word flagged");

        $display("frame_ctrl: input link lost during a frame and during the copy");
        complete_list(16'd50, buffer_a);
        render_cycles = 3000;
        arm(16'd50);
        wait_start();
        complete_list(16'd52, buffer_c);
        send(LIST_REQ, 2'd0, 16'd51);
        drain_messages();
        buffer_b = last_grant;
        cycles(20);
        link_alive = 1'b0;
        expect_frame_end(1'b0, 4'd1, 16'd50, "link lost during the frame");
        check(!input_up && !out_valid, "link down and output invalid");
        check(!list_waiting, "waiting list dropped on the link loss");
        send(LIST_DONE, buffer_b, 16'd51);
        drain_messages();
        check(!list_waiting, "list cut by the link loss never waits");
        link_up();
        arm(16'd52);
        cycles(200);
        check(!frame_active, "no frame from a list older than the link loss");
        armed = 1'b0;
        render_cycles = 100;
        copy_gap_max  = 6;
        complete_list(16'd53, buffer_a);
        arm(16'd53);
        while (!copying) step();
        cycles(30);
        rx_pll_locked = 1'b0;
        expect_frame_end(1'b0, 4'd1, 16'd53, "link lost during the copy");
        copy_gap_max = 3;
        rx_pll_locked = 1'b1;
        link_up();
        expect_counter(7, 2, "link losses");

        $display("frame_ctrl: glyph loads");
        complete_list(16'd60, buffer_a);
        send(GLYPH_REQ, 2'd0, 16'd0);
        drain_messages();
        check(last_grant_ok, "glyph load granted while idle");
        arm(16'd60);
        cycles(100);
        check(!frame_active, "no frame starts during a glyph load");
        send(GLYPH_DONE, 2'd0, 16'd0);
        drain_messages();
        check(glyphs_valid, "library valid after the load");
        expect_frame_end(1'b1, 4'd0, 16'd60, "frame after the glyph load");
        complete_list(16'd61, buffer_a);
        render_cycles = 500;
        arm(16'd61);
        wait_start();
        send(GLYPH_REQ, 2'd0, 16'd0);
        drain_messages();
        check(!last_grant_ok, "glyph load refused during a frame");
        check(glyphs_valid, "library keeps its state after a refusal");
        expect_frame_end(1'b1, 4'd0, 16'd61, "frame with a refused load");
        render_cycles = 100;
        expect_counter(4, 1, "refused glyph loads");
        send(GLYPH_REQ, 2'd0, 16'd0);
        send(GLYPH_POISON, 2'd0, 16'd0);
        drain_messages();
        check(!glyphs_valid, "poisoned load leaves the library invalid");

        $display("frame_ctrl: sram reset cuts the list being written");
        clear_counter(3);
        send(LIST_REQ, 2'd0, 16'd70);
        drain_messages();
        sram_rst_evt = 1'b1;
        send(LIST_DONE, last_grant, 16'd70);
        cycles(10);
        check(to_engine.size() == 1, "no message taken while the sram reset is reported");
        sram_rst_evt = 1'b0;
        drain_messages();
        check(!list_waiting, "list cut by the sram reset does not complete");
        expect_counter(3, 1, "list cut by the sram reset counted as poisoned");

        $display("frame_ctrl: watchdog");
        watchdog_period = 16'd4;
        complete_list(16'd80, buffer_a);
        arm(16'd80);
        expect_frame_end(1'b1, 4'd0, 16'd80, "frame before the watchdog");
        check(out_valid, "valid after the frame");
        while (now < start_time + 2990) step();
        check(out_valid, "valid within the watchdog period");
        while (now < start_time + 3010) step();
        check(!out_valid, "watchdog clears the valid flag after 40 us");
        expect_counter(10, 1, "watchdog expiry counted");
        watchdog_period = 16'd0;

        $display("frame_ctrl: event counters, clear wins");
        corrected_evt = 4'b1011;
        step();
        corrected_evt = 4'b0000;
        expect_counter(5, 3, "corrected events summed");
        uncorrectable_evt = 4'b0001;
        clear_counter(31);
        uncorrectable_evt = 4'b0000;
        check(!uncorrectable_seen, "error flag cleared, clear wins over a new error");
        // An event is counted one cycle later, so the clear meets it in that cycle
        corrected_evt   = 4'b0001;
        step();
        corrected_evt   = 4'b0000;
        ctr_clear       = 1'b1;
        ctr_clear_index = 5'd5;
        step();
        ctr_clear = 1'b0;
        expect_counter(5, 0, "clear wins over an increment landing in the same cycle");
        rx_evt_crc_toggle = 1'b1;
        cycles(10);
        rx_evt_seq_toggle = 1'b1;
        cycles(10);
        expect_counter(8, 1, "CRC error counted");
        expect_counter(9, 1, "sequence gap counted");

        $display("frame_ctrl: event counters under a stream of events and reads");
        begin
            int          corrected_total = 0, uncorrectable_total = 0, crc_total = 0;
            logic [31:0] value;
            clear_counter(5);
            clear_counter(6);
            clear_counter(8);
            for (int c = 0; c < 3000; c++) begin
                corrected_evt     = 4'($urandom());
                uncorrectable_evt = ($urandom_range(3) == 0) ? 4'($urandom()) : 4'd0;
                corrected_total     += $countones(corrected_evt);
                uncorrectable_total += $countones(uncorrectable_evt);
                if (c % 7 == 0) begin
                    rx_evt_crc_toggle = !rx_evt_crc_toggle;
                    crc_total++;
                end
                step();
                // Read a counter now and then, with the events held off meanwhile
                if (c % 500 == 250) begin
                    corrected_evt     = '0;
                    uncorrectable_evt = '0;
                    read_counter(c % 11, value);
                end
            end
            corrected_evt     = '0;
            uncorrectable_evt = '0;
            cycles(100);
            expect_counter(5, corrected_total, "corrected events under load");
            expect_counter(6, uncorrectable_total, "uncorrectable events under load");
            expect_counter(8, crc_total, "CRC errors under load");
            clear_counter(31);
        end

        $display("frame_ctrl: poisoned lists counted at the link and across resets");
        begin
            logic [1:0] buffer;

            // Re-base the counts with nothing in flight; the requests sent above came with no header toggles
            domain_reset(1'b1, 1'b1);
            check(dut.in_fifo == 5'sd0 && dut.in_sram == 5'sd0 && dut.granted == 5'sd0, "counts re-based");
            clear_counter(3);

            // Two loads refused by link_rx
            flip(REFUSED);
            flip(REFUSED);
            expect_counter(3, 2, "loads refused by link_rx");

            // A header in the FIFO when link_rx is reset
            flip(HEADER);
            domain_reset(1'b1, 1'b0);
            expect_counter(3, 3, "header lost in the FIFO by a link_rx reset");

            // A header taken by the SRAM controller when the sram domain is reset, its request not yet taken
            flip(HEADER);
            flip(TAKEN);
            domain_reset(1'b0, 1'b1);
            expect_counter(3, 4, "header lost in the SRAM controller by an sram reset");

            // Two headers in the FIFO and one in the controller, all lost to one sram reset
            flip(HEADER);
            flip(TAKEN);
            flip(HEADER);
            flip(HEADER);
            domain_reset(1'b0, 1'b1);
            expect_counter(3, 7, "three headers lost by one sram reset");

            // A granted list that is poisoned is counted once, by the buffer protocol
            flip(HEADER);
            flip(TAKEN);
            send(LIST_REQ, 2'd0, 16'd85);
            drain_messages();
            flip(LEFT);
            send(LIST_POISON, last_grant, 16'd85);
            drain_messages();
            expect_counter(3, 8, "granted list poisoned");
            domain_reset(1'b1, 1'b1);
            expect_counter(3, 8, "nothing more counted for a granted list at the next resets");

            // A completed list, then both resets
            flip(HEADER);
            flip(TAKEN);
            send(LIST_REQ, 2'd0, 16'd86);
            drain_messages();
            buffer = last_grant;
            flip(LEFT);
            send(LIST_DONE, buffer, 16'd86);
            drain_messages();
            domain_reset(1'b1, 1'b0);
            expect_counter(3, 8, "completed list not counted");
            check(dut.in_fifo == 5'sd0 && dut.in_sram == 5'sd0 && dut.granted == 5'sd0, "nothing left in flight");
        end

        $display("frame_ctrl: header counts across engine resets");
        begin
            logic [1:0] buffer;

            // A header in the FIFO over an engine reset, lost to a link_rx reset, then to an sram reset
            flip(HEADER);
            engine_reset();
            expect_counter(3, 0, "engine reset clears LISTS_POISONED");
            domain_reset(1'b1, 1'b0);
            expect_counter(3, 1, "header in the FIFO over an engine reset, lost to a link_rx reset");
            domain_reset(1'b1, 1'b1);
            expect_counter(3, 1, "that header counted once");
            flip(HEADER);
            engine_reset();
            domain_reset(1'b0, 1'b1);
            expect_counter(3, 1, "header in the FIFO over an engine reset, lost to an sram reset");

            // A header in the word buffer over an engine reset, which a link_rx reset leaves and an sram reset loses
            flip(HEADER);
            flip(TAKEN);
            engine_reset();
            domain_reset(1'b1, 1'b0);
            expect_counter(3, 0, "header in the word buffer over an engine reset survives a link_rx reset");
            domain_reset(1'b0, 1'b1);
            expect_counter(3, 1, "header in the word buffer over an engine reset, lost to an sram reset");

            // A header pushed and taken during an engine reset
            fork
                engine_reset();
                begin
                    cycles(2);
                    flip(HEADER);
                    flip(TAKEN);
                    check(rst, "header pushed and taken during the engine reset");
                end
            join
            domain_reset(1'b0, 1'b1);
            expect_counter(3, 1, "header pushed and taken during an engine reset, lost to an sram reset");

            // A request taken before an engine reset and asked again after it, then the list completes
            flip(HEADER);
            flip(TAKEN);
            send(LIST_REQ, 2'd0, 16'd100);
            drain_messages();
            check(last_grant_ok, "request taken before the engine reset");
            engine_reset();
            check(dut.in_sram == 5'sd1 && dut.granted == 5'sd0, "grant lost to the engine reset back in in_sram");
            send(LIST_REQ, 2'd0, 16'd100);
            drain_messages();
            check(last_grant_ok, "request asked again after the engine reset");
            buffer = last_grant;
            flip(LEFT);
            send(LIST_DONE, buffer, 16'd100);
            drain_messages();
            check(list_waiting, "list asked again after the engine reset completes");
            check(dut.in_fifo == 5'sd0 && dut.in_sram == 5'sd0 && dut.granted == 5'sd0,
                  "nothing in flight after the list asked again completes");
            flip(HEADER);
            flip(TAKEN);
            domain_reset(1'b1, 1'b1);
            expect_counter(3, 1, "after a request asked again, the next header lost to an sram reset counted once");

            // A request taken before an engine reset, its header lost to an sram reset before it is asked again
            flip(HEADER);
            flip(TAKEN);
            send(LIST_REQ, 2'd0, 16'd101);
            drain_messages();
            engine_reset();
            domain_reset(1'b0, 1'b1);
            expect_counter(3, 1, "header whose grant an engine reset lost, then lost to an sram reset, counted once");

            // A header that left the word buffer before the engine reset is not counted again
            flip(HEADER);
            flip(TAKEN);
            send(LIST_REQ, 2'd0, 16'd102);
            drain_messages();
            flip(LEFT);
            engine_reset();
            flip(HEADER);
            flip(TAKEN);
            domain_reset(1'b1, 1'b1);
            expect_counter(3, 1, "header that left before the engine reset not counted, the next one counted once");

            // The same with the header leaving one to three sram clocks after the engine reset asserts
            for (int delay = 0; delay < 3; delay++) begin
                flip(HEADER);
                flip(TAKEN);
                send(LIST_REQ, 2'd0, 16'(103 + delay));
                drain_messages();
                fork
                    engine_reset();
                    begin
                        wait (rst);
                        repeat (delay) @(posedge clk_sram);
                        flip(LEFT);
                    end
                join
                flip(HEADER);
                flip(TAKEN);
                domain_reset(1'b0, 1'b1);
                expect_counter(3, 1, $sformatf("header leaving %0d sram clocks into the engine reset not counted", delay + 1));
            end

            // Refusals before, during and after an engine reset
            clear_counter(3);
            flip(REFUSED);
            flip(REFUSED);
            flip(REFUSED);
            expect_counter(3, 3, "three refusals counted");
            fork
                engine_reset();
                begin
                    cycles(4);
                    flip(REFUSED);
                end
            join
            expect_counter(3, 1, "refusal during the engine reset counted after it");
            flip(REFUSED);
            flip(REFUSED);
            expect_counter(3, 3, "refusals after the engine reset counted once each");
            check(dut.in_fifo == 5'sd0 && dut.in_sram == 5'sd0 && dut.granted == 5'sd0, "nothing left in flight");
        end

        $display("frame_ctrl: losses found during an engine reset");
        begin
            // Headers in the FIFO, lost to a link_rx reset that ends well inside an engine reset
            flip(HEADER);
            flip(HEADER);
            domain_reset_in_engine_reset(1'b1, 1'b0, 20);
            expect_counter(3, 2, "headers in the FIFO lost to a link_rx reset inside an engine reset");
            check(dut.in_fifo == 5'sd0, "FIFO count re-based");
            cycles(50);
            expect_counter(3, 2, "those headers counted once");

            // A header in the word buffer and one in the FIFO, lost to an sram reset inside an engine reset
            flip(HEADER);
            flip(TAKEN);
            flip(HEADER);
            domain_reset_in_engine_reset(1'b0, 1'b1, 20);
            expect_counter(3, 2, "headers in the word buffer and the FIFO lost to an sram reset inside an engine reset");
            check(dut.in_fifo == 5'sd0 && dut.in_sram == 5'sd0 && dut.granted == 5'sd0, "counts re-based");
            cycles(50);
            expect_counter(3, 2, "those headers counted once");

            // Three refusals during one engine reset
            fork
                engine_reset(60);
                begin
                    cycles(4);
                    repeat (3) flip(REFUSED);
                    check(rst, "three refusals during the engine reset");
                end
            join
            expect_counter(3, 3, "refusals during an engine reset counted once each after it");

            // Move the end of the engine reset across the rebase, with a refusal held from earlier in the reset
            rebases_in_reset     = 0;
            rebases_at_reset_end = 0;
            rebases_after_reset  = 0;
            for (int tail = 1; tail <= 8; tail++)
                for (int sram = 0; sram < 2; sram++) begin
                    string domain;
                    domain = sram ? "sram" : "link_rx";
                    flip(HEADER);
                    if (sram) flip(TAKEN);
                    flip(HEADER);
                    fork
                        domain_reset_in_engine_reset(!sram, sram, tail);
                        begin
                            wait (rst);
                            flip(REFUSED);
                        end
                    join
                    expect_counter(3, 3, $sformatf("engine reset ending %0d clocks after the %s reset: two headers and a refusal",
                                                   tail, domain));
                    check(dut.in_fifo == 5'sd0 && dut.in_sram == 5'sd0, $sformatf("tail %0d: counts re-based", tail));
                end
            $display("frame_ctrl: rebases in the engine reset %0d, in the clock after it %0d, later %0d",
                     rebases_in_reset, rebases_at_reset_end, rebases_after_reset);
            check(rebases_in_reset > 0 && rebases_at_reset_end > 0 && rebases_after_reset > 0,
                  "the sweep puts the rebase inside, at the end of and after the engine reset");

            // A granted header lost to an sram reset that ends inside the engine reset, and just before its end
            for (int tail = 1; tail <= 20; tail += 19) begin
                flip(HEADER);
                flip(TAKEN);
                send(LIST_REQ, 2'd0, 16'(110 + tail));
                drain_messages();
                check(last_grant_ok && dut.granted == 5'sd1, $sformatf("tail %0d: request granted", tail));
                domain_reset_in_engine_reset(1'b0, 1'b1, tail);
                expect_counter(3, 1, $sformatf("tail %0d: granted header lost to an sram reset inside an engine reset",
                                               tail));
                check(dut.in_fifo == 5'sd0 && dut.in_sram == 5'sd0 && dut.granted == 5'sd0,
                      $sformatf("tail %0d: granted header's counts re-based", tail));
            end
        end

        $display("frame_ctrl: engine reset in the middle of a frame");
        complete_list(16'd90, buffer_a);
        render_cycles = 3000;
        arm(16'd90);
        wait_start();
        cycles(10);
        rst = 1'b1;
        #1;
        check(flush, "flush asserted during the engine reset");
        cycles(3);
        check(!frame_active && !list_waiting && !out_valid, "frame, lists and output flag cleared by the reset");
        cycles(21);
        rst = 1'b0;
        expect_counter(0, 0, "counters cleared by the engine reset");
        render_cycles = 100;
        done_events.delete();
        records.delete();
        link_up();
        complete_list(16'd91, buffer_a);
        arm(16'd91);
        expect_frame_end(1'b1, 4'd0, 16'd91, "frame after the engine reset");

        // Re-base the header counts, since the requests below come with no header toggles
        domain_reset(1'b1, 1'b1);

        $display("frame_ctrl: input link kept up through engine resets, swept over the alive toggle");
        begin
            bit phase_seen [96];
            int phases_covered = 0;
            for (int phase = 0; phase < 96; phase++) begin
                // Watch the link through the reset and past the alive time-out
                reset_at_alive_phase(phase, 1'b1, 1'b0);
                cycles(280);
                link_watch = 1'b0;
                check(link_down_clocks == 0 && link_up_clocks >= 304,
                      $sformatf("engine reset ending %0d clocks after an alive rise: input_up low in %0d of %0d clocks",
                                reset_end_phase, link_down_clocks, link_up_clocks + link_down_clocks));
                if (reset_end_phase < 96 && !phase_seen[reset_end_phase]) begin
                    phase_seen[reset_end_phase] = 1'b1;
                    phases_covered++;
                end
            end
            $display("frame_ctrl: engine reset ended at %0d of 96 phases of the alive toggle", phases_covered);
            check(phases_covered == 96, "the sweep ends the engine reset at every phase of the alive toggle");
            expect_counter(7, 0, "no link loss counted over the sweep");
        end

        $display("frame_ctrl: list and glyph load completed in the first clocks after an engine reset");
        for (int quiet = 1; quiet <= 31; quiet += 15) begin
            int changes_at_end, grants_before, waited;
            grants_before = grant_count;
            waited        = 0;
            reset_at_alive_phase(quiet, 1'b0, 1'b0);
            link_watch     = 1'b0;
            changes_at_end = alive_changes;

            // Send a list and a glyph load from the first clock on; the reset leaves every buffer free, so the
            // list gets buffer 0
            send(LIST_REQ, 2'd0, 16'(140 + quiet));
            send(LIST_DONE, 2'd0, 16'(140 + quiet));
            send(GLYPH_REQ, 2'd0, 16'd0);
            send(GLYPH_DONE, 2'd0, 16'd0);
            offer_now();
            while (to_engine.size() != 0 && waited < 40) begin
                step();
                waited++;
            end
            check(to_engine.size() == 0 && alive_changes == changes_at_end,
                  $sformatf("reset end +%0d: messages taken in %0d clocks, before the next alive toggle",
                            reset_end_quiet, waited));
            $display("frame_ctrl: engine reset ending %0d clocks after an alive toggle: messages taken in %0d clocks",
                     reset_end_quiet, waited);
            drain_messages();

            // Check the outcome
            check(grant_count == grants_before + 2 && last_grant_ok,
                  $sformatf("reset end +%0d: list and glyph load granted", reset_end_quiet));
            check(list_waiting, $sformatf("reset end +%0d: list completed after the reset waits", reset_end_quiet));
            check(glyphs_valid, $sformatf("reset end +%0d: library valid after the load", reset_end_quiet));
            expect_counter(3, 0, $sformatf("reset end +%0d: LISTS_POISONED still zero", reset_end_quiet));
            expect_counter(7, 0, $sformatf("reset end +%0d: LINK_LOSSES still zero", reset_end_quiet));
        end

        $display("frame_ctrl: alignment lost during an engine reset");
        begin
            int grants_before;
            grants_before = grant_count;

            // Drop the alignment in the middle of the reset and keep it down
            step();
            rst = 1'b1;
            to_engine.delete();
            cycles(8);
            rx_aligned = 1'b0;
            cycles(16);

            // Complete a list from the first clock after the reset, then a glyph load
            link_up_clocks   = 0;
            link_down_clocks = 0;
            link_watch       = 1'b1;
            rst              = 1'b0;
            send(LIST_REQ, 2'd0, 16'd150);
            send(LIST_DONE, 2'd0, 16'd150);
            offer_now();
            drain_messages();
            send(GLYPH_REQ, 2'd0, 16'd0);
            send(GLYPH_DONE, 2'd0, 16'd0);
            drain_messages();
            link_watch = 1'b0;
            check(link_up_clocks == 0 && link_down_clocks > 0,
                  $sformatf("input_up high in %0d of %0d clocks after the engine reset",
                            link_up_clocks, link_up_clocks + link_down_clocks));
            check(grant_count == grants_before + 2, "list and glyph load answered with the link down");
            check(!list_waiting, "list completed with the link down does not wait");
            check(!glyphs_valid, "glyph load completed with the link down leaves the library invalid");
            expect_counter(3, 2, "list and glyph load completed with the link down counted as poisoned");
            expect_counter(7, 0, "fall during the engine reset not counted");
            rx_aligned = 1'b1;
            link_up();
        end

        $display("frame_ctrl: alignment lost just after an engine reset");
        for (int delay = 0; delay < 4; delay++) begin
            int waited;
            waited = 0;

            // End the reset just after an alive toggle, so that the loss comes before the next one
            reset_at_alive_phase(2, 1'b0, 1'b0);
            link_watch = 1'b0;

            // Open a list in the first clock and drop the alignment up to three clocks later
            send(LIST_REQ, 2'd0, 16'(160 + delay));
            offer_now();
            cycles(delay);
            rx_aligned = 1'b0;
            while (input_up && waited < 20) begin
                step();
                waited++;
            end
            check(!input_up, $sformatf("alignment dropped %0d clocks after the reset takes input_up low", delay));

            // Restore the link and complete the list
            rx_aligned = 1'b1;
            link_up();
            check(last_grant_ok && last_grant == 2'd0, $sformatf("delay %0d: list granted", delay));
            send(LIST_DONE, 2'd0, 16'(160 + delay));
            drain_messages();
            check(!list_waiting, $sformatf("delay %0d: list written across the loss does not wait", delay));
            expect_counter(7, 1, $sformatf("delay %0d: one link loss counted", delay));
            expect_counter(3, 1, $sformatf("delay %0d: list written across the loss counted as poisoned", delay));
        end

        $display("frame_ctrl: device reset holds the input link down until the first alive toggle");
        for (int quiet = 2; quiet <= 42; quiet += 40) begin
            int changes_at_end, waited, rise_wait;
            waited    = 0;
            rise_wait = 0;
            reset_at_alive_phase(quiet, 1'b0, 1'b1);
            changes_at_end = alive_changes;
            while (alive_changes == changes_at_end && waited < 100) begin
                step();
                waited++;
            end
            link_watch = 1'b0;
            check(alive_changes != changes_at_end && link_up_clocks == 0 && link_down_clocks > 0,
                  $sformatf("device reset end +%0d: input_up low up to the next alive toggle, %0d clocks later",
                            reset_end_quiet, waited));
            // Allow the toggle synchronizer and the monitor's two registers
            while (!input_up && rise_wait < 8) begin
                step();
                rise_wait++;
            end
            check(input_up, $sformatf("reset end +%0d: input_up high %0d clocks after the first alive toggle",
                                      reset_end_quiet, rise_wait));
            $display("frame_ctrl: device reset ending %0d clocks after an alive toggle: link down for %0d clocks",
                     reset_end_quiet, waited + rise_wait);
        end

        check(writes_in_render == 0, "style table written only during the copy");
        $display("frame_ctrl: slowest counter read answered %0d engine clocks after the request", slowest_counter + 1);
        finish_test();
    end

    initial begin
        #100ms;
        check(1'b0, "time-out");
        finish_test();
    end

endmodule
