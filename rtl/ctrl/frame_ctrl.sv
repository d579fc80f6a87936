// Frame control

module frame_ctrl #(
    parameter int EVENTS        = 1,
    parameter int UNIT_CYCLES   = 750,
    parameter int ALIVE_TIMEOUT = 256,
    parameter int FLUSH_CYCLES  = 8,
    parameter int COPY_TIMEOUT  = 512
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              rst_device,
    input  logic              rst_lock,

    input  logic              rx_pll_locked,
    input  logic              rx_aligned,
    input  logic              rx_alive_toggle,
    input  logic              rx_evt_crc_toggle,
    input  logic              rx_evt_seq_toggle,
    input  logic              rx_evt_refused_toggle,
    input  logic              rx_evt_header_toggle,
    input  logic              rst_link_rx,
    input  logic              rst_sram,
    input  logic              sram_header_taken_toggle,
    input  logic              sram_header_left_toggle,

    input  logic              bufmsg_valid,
    output logic              bufmsg_ready,
    input  logic [2:0]        bufmsg_kind,
    input  logic [1:0]        bufmsg_buffer,
    input  logic [15:0]       bufmsg_frame,
    output logic              grant_valid,
    input  logic              grant_ready,
    output logic              grant_ok,
    output logic [1:0]        grant_buffer,
    input  logic              sram_rst_evt,

    input  logic              armed,
    input  logic [15:0]       armed_frame,
    output logic              copy_req,
    input  logic              cw_valid,
    output logic              cw_ready,
    input  logic [7:0]        cw_addr,
    input  logic [63:0]       cw_data,
    input  logic              cw_uncorrectable,
    output logic              copy_taken,
    output logic              frame_done_evt,
    output logic              frame_done_valid,
    output logic [3:0]        frame_done_cause,
    output logic [31:0]       frame_done_edges,
    output logic              frame_active,
    output logic              out_valid,
    output logic              input_up,
    output logic              list_waiting,
    output logic              glyphs_valid,
    output logic              copying,
    output logic              uncorrectable_seen,
    input  logic              ctr_req,
    input  logic [4:0]        ctr_index,
    output logic              ctr_resp_valid,
    output logic [31:0]       ctr_resp_data,
    input  logic              ctr_clear,
    input  logic [4:0]        ctr_clear_index,
    input  logic [15:0]       watchdog_period,
    input  logic [15:0]       frame_time_limit,

    output logic              frame_start,
    output logic [1:0]        frame_buffer,
    output logic [15:0]       frame_number,
    input  logic              fetch_done,
    input  logic              list_error,
    input  logic              fetch_uncorrectable,
    input  logic              lane_uncorrectable,
    input  logic              seq_mismatch,
    input  logic              frame_drained,
    input  logic [31:0]       frame_edge_count,
    input  logic [EVENTS-1:0] corrected_evt,
    input  logic [EVENTS-1:0] uncorrectable_evt,
    output logic              flush,

    output logic              style_we,
    output logic [7:0]        style_addr,
    output logic [63:0]       style_wdata,

    output logic              frame_rec_valid,
    input  logic              frame_rec_ready,
    output logic [1:0]        frame_rec_tag,
    output logic [71:0]       frame_rec_code0,
    output logic [71:0]       frame_rec_code1,
    input  logic              tx_abort,

    output logic              heartbeat
);

    localparam logic [1:0] FREE      = 2'd0;
    localparam logic [1:0] WRITING   = 2'd1;
    localparam logic [1:0] WAITING   = 2'd2;
    localparam logic [1:0] RENDERING = 2'd3;

    localparam logic [2:0] LIST_REQ     = 3'd0;
    localparam logic [2:0] LIST_DONE    = 3'd1;
    localparam logic [2:0] LIST_POISON  = 3'd2;
    localparam logic [2:0] GLYPH_REQ    = 3'd3;
    localparam logic [2:0] GLYPH_DONE   = 3'd4;
    localparam logic [2:0] GLYPH_POISON = 3'd5;

    localparam logic [2:0] F_IDLE   = 3'd0;
    localparam logic [2:0] F_COPY   = 3'd1;
    localparam logic [2:0] F_START  = 3'd2;
    localparam logic [2:0] F_RENDER = 3'd3;
    localparam logic [2:0] F_FLUSH  = 3'd4;
    localparam logic [2:0] F_END    = 3'd5;

    localparam int FRAMES_VALID         = 0;
    localparam int FRAMES_ABORTED       = 1;
    localparam int LISTS_DROPPED        = 2;
    localparam int LISTS_POISONED       = 3;
    localparam int GLYPH_LOADS_REFUSED  = 4;
    localparam int CORRECTED_ERRORS     = 5;
    localparam int UNCORRECTABLE_ERRORS = 6;
    localparam int LINK_LOSSES          = 7;
    localparam int CRC_ERRORS           = 8;
    localparam int SEQUENCE_GAPS        = 9;
    localparam int WATCHDOG_EXPIRIES    = 10;
    localparam int COUNTERS             = 11;

    localparam logic [4:0] CLEAR_SEEN = 5'd31;

    localparam int GAP_WIDTH   = $clog2(COPY_TIMEOUT + 1);
    localparam int FLUSH_WIDTH = $clog2(FLUSH_CYCLES + 1);

    // Input link
    logic link_loss, crc_event, seq_event;

    // Keep the link monitor out of the engine reset, which leaves the link running and must not make the
    // engine read it down until the next alive toggle. A loss of the system PLL lock stops the engine clock,
    // so rst_lock starts the monitor again from down.
    frame_link_monitor #(.ALIVE_TIMEOUT(ALIVE_TIMEOUT)) link_monitor (
        .clk, .rst(rst_lock), .rx_pll_locked, .rx_aligned, .rx_alive_toggle, .input_up, .loss(link_loss)
    );

    // Note that the link has been up since the monitor's reset, so a load granted before the first alive
    // toggle is not taken for one cut by a loss
    logic input_seen;

    tmr_reg #(.WIDTH(1)) input_seen_reg (.clk, .rst(rst_lock), .d(input_seen || input_up), .q(input_seen));

    toggle_sync crc_sync (.clk, .rst, .toggle(rx_evt_crc_toggle), .pulse(crc_event));
    toggle_sync seq_sync (.clk, .rst, .toggle(rx_evt_seq_toggle), .pulse(seq_event));

    // Buffer and library state
    logic [2:0][1:0]  buffer_state, buffer_state_next;
    logic [2:0][15:0] buffer_frame, buffer_frame_next;
    logic             writing_tainted, writing_tainted_next;
    logic             library_valid, library_valid_next;
    logic             glyph_loading, glyph_loading_next;
    logic             glyph_tainted, glyph_tainted_next;

    tmr_reg #(.WIDTH(6))  buffer_state_reg (.clk, .rst, .d(buffer_state_next), .q(buffer_state));
    tmr_reg #(.WIDTH(48)) buffer_frame_reg (.clk, .rst, .d(buffer_frame_next), .q(buffer_frame));
    tmr_reg #(.WIDTH(4))  library_reg (
        .clk, .rst,
        .d({writing_tainted_next, library_valid_next, glyph_loading_next, glyph_tainted_next}),
        .q({writing_tainted, library_valid, glyph_loading, glyph_tainted})
    );

    // Frame state
    logic [2:0]             fsm, fsm_next;
    logic [1:0]             frame_buffer_next;
    logic [15:0]            frame_number_next;
    logic [3:0]             cause, cause_next;
    logic                   fetch_finished, fetch_finished_next;
    logic                   end_valid, end_valid_next;
    logic                   rendered, rendered_next;
    logic [31:0]            edges, edges_next;
    logic [8:0]             copy_count, copy_count_next;
    logic [GAP_WIDTH-1:0]   copy_gap, copy_gap_next;
    logic [FLUSH_WIDTH-1:0] flush_count, flush_count_next;
    logic                   out_valid_next, seen_next;

    tmr_reg #(.WIDTH(3))           fsm_reg          (.clk, .rst, .d(fsm_next),          .q(fsm));
    tmr_reg #(.WIDTH(18))          frame_id_reg     (.clk, .rst, .d({frame_buffer_next, frame_number_next}), .q({frame_buffer, frame_number}));
    tmr_reg #(.WIDTH(7))           frame_flags_reg  (.clk, .rst, .d({cause_next, fetch_finished_next, end_valid_next, rendered_next}), .q({cause, fetch_finished, end_valid, rendered}));
    tmr_reg #(.WIDTH(32))          edges_reg        (.clk, .rst, .d(edges_next),        .q(edges));
    tmr_reg #(.WIDTH(9))           copy_count_reg   (.clk, .rst, .d(copy_count_next),   .q(copy_count));
    tmr_reg #(.WIDTH(GAP_WIDTH))   copy_gap_reg     (.clk, .rst, .d(copy_gap_next),     .q(copy_gap));
    tmr_reg #(.WIDTH(FLUSH_WIDTH)) flush_count_reg  (.clk, .rst, .d(flush_count_next),  .q(flush_count));
    tmr_reg #(.WIDTH(2))           output_flags_reg (.clk, .rst, .d({out_valid_next, seen_next}), .q({out_valid, uncorrectable_seen}));

    // Keep the waiting list in registers
    logic        waiting_found, waiting_found_next;
    logic [1:0]  waiting_index, waiting_index_next;

    tmr_reg #(.WIDTH(3)) waiting_reg (
        .clk, .rst,
        .d({waiting_found_next, waiting_index_next}),
        .q({waiting_found, waiting_index})
    );

    // Compare each buffer's frame number with the armed one a clock ahead. A buffer's number is fixed from its
    // grant on, and the armed number is fixed while armed, so the start also wants armed in the clock before.
    logic [2:0] frame_match, frame_match_next;
    logic       armed_before;

    always_comb
        for (int b = 0; b < 3; b++) frame_match_next[b] = buffer_frame[b] == armed_frame;

    tmr_reg #(.WIDTH(4)) match_reg (.clk, .rst, .d({frame_match_next, armed}), .q({frame_match, armed_before}));

    assign list_waiting = waiting_found;
    assign glyphs_valid = library_valid;

    // Apply the start rule; the list is taken in the next cycle, and no message is taken in between
    logic start, take_now;

    tmr_reg #(.WIDTH(1)) take_reg (.clk, .rst, .d(start), .q(take_now));

    // Hold the start while an sram or link_tx reset is still reported, so the waiting frame does not take
    // the abort cause of the frame that the reset ended
    logic [7:1] trigger;
    logic       reset_pending;

    assign reset_pending = sram_rst_evt || trigger[4] || tx_abort || trigger[6];

    assign start = fsm == F_IDLE && armed && armed_before && waiting_found && frame_match[waiting_index] && input_up &&
                   !glyph_loading && !reset_pending;

    assign copy_req = start;

    // Collect abort triggers, lowest cause first
    logic       copy_word, copy_bad, copy_stalled, timer_expired;
    logic [3:0] first_cause;

    assign copy_word    = fsm == F_COPY && cw_valid;
    assign copy_bad     = copy_word && (cw_uncorrectable || cw_addr != copy_count[7:0]);
    assign copy_stalled = fsm == F_COPY && copy_gap == GAP_WIDTH'(COPY_TIMEOUT);

    // Register the triggers; an abort acts one cycle after its cause
    tmr_reg #(.WIDTH(7)) trigger_reg (
        .clk, .rst,
        .d({list_error, tx_abort, timer_expired || copy_stalled, sram_rst_evt, seq_mismatch,
            fetch_uncorrectable || lane_uncorrectable || copy_bad, !input_up || link_loss}),
        .q(trigger)
    );

    always_comb begin
        first_cause = 4'd0;
        for (int c = 7; c >= 1; c--)
            if (trigger[c]) first_cause = 4'(c);
    end

    // Frame timer and watchdog
    logic watchdog_expired;

    frame_timer #(.UNIT_CYCLES(UNIT_CYCLES)) frame_limit_timer (
        .clk, .rst, .restart(fsm == F_IDLE), .limit(frame_time_limit), .expired(timer_expired)
    );

    frame_timer #(.UNIT_CYCLES(UNIT_CYCLES)) watchdog_timer (
        .clk, .rst, .restart(start || watchdog_expired), .limit(watchdog_period), .expired(watchdog_expired)
    );

    // Step the frame
    logic record_sent, finish, finish_valid;
    logic [3:0] finish_cause;

    assign frame_rec_valid = (fsm == F_START || fsm == F_END) && !tx_abort;
    assign record_sent     = (frame_rec_valid && frame_rec_ready) || tx_abort;

    always_comb begin
        fsm_next            = fsm;
        frame_buffer_next   = frame_buffer;
        frame_number_next   = frame_number;
        cause_next          = cause;
        fetch_finished_next = fetch_finished;
        end_valid_next      = end_valid;
        rendered_next       = rendered;
        edges_next          = edges;
        copy_count_next     = copy_count;
        copy_gap_next       = copy_gap;
        flush_count_next    = flush_count;
        copy_taken          = 1'b0;
        frame_start         = 1'b0;
        finish              = 1'b0;
        finish_valid        = 1'b0;
        finish_cause        = cause;

        // Keep the first cause of an active frame
        if (fsm != F_IDLE && fsm != F_FLUSH && fsm != F_END && cause == 4'd0)
            cause_next = first_cause;

        case (fsm)
            F_IDLE:
                if (start) begin
                    fsm_next            = F_COPY;
                    frame_buffer_next   = waiting_index;
                    frame_number_next   = armed_frame;
                    cause_next          = first_cause;
                    fetch_finished_next = 1'b0;
                    end_valid_next      = 1'b0;
                    rendered_next       = 1'b0;
                    edges_next          = '0;
                    copy_count_next     = '0;
                    copy_gap_next       = '0;
                end

            // Take every word, so the stream stays aligned even on an abort
            F_COPY: begin
                if (cw_valid) begin
                    copy_count_next = copy_count + 1'b1;
                    copy_gap_next   = '0;
                end else if (!copy_stalled) begin
                    copy_gap_next = copy_gap + 1'b1;
                end
                if ((cw_valid && copy_count == 9'd255) || copy_stalled) begin
                    copy_taken = 1'b1;
                    fsm_next   = F_START;
                end
            end

            F_START:
                if (record_sent) begin
                    flush_count_next = '0;
                    if (cause_next != 4'd0) begin
                        fsm_next = F_FLUSH;
                    end else begin
                        fsm_next      = F_RENDER;
                        frame_start   = 1'b1;
                        rendered_next = 1'b1;
                    end
                end

            F_RENDER: begin
                fetch_finished_next = fetch_finished || fetch_done;
                if (cause_next != 4'd0) begin
                    fsm_next = F_FLUSH;
                end else if (frame_drained && (fetch_finished || fetch_done)) begin
                    fsm_next       = F_END;
                    end_valid_next = 1'b1;
                    edges_next     = frame_edge_count;
                end
            end

            // Take the merge's count only from a frame that rendered, since the count of the frame before
            // is still there when an abort comes ahead of the frame start
            F_FLUSH: begin
                flush_count_next = flush_count + 1'b1;
                if (flush_count == FLUSH_WIDTH'(FLUSH_CYCLES - 1)) begin
                    fsm_next = F_END;
                    if (rendered) edges_next = frame_edge_count;
                end
            end

            // A link_tx reset loses the record, and a valid frame becomes cause 6
            F_END:
                if (record_sent) begin
                    fsm_next     = F_IDLE;
                    finish       = 1'b1;
                    finish_valid = end_valid && !tx_abort;
                    if (end_valid && tx_abort) finish_cause = 4'd6;
                end

            default:
                fsm_next = F_IDLE;
        endcase
    end

    assign flush        = rst || fsm == F_FLUSH;
    assign frame_active = fsm != F_IDLE;
    assign copying      = fsm == F_COPY;

    assign frame_done_evt   = finish;
    assign frame_done_valid = finish_valid;
    assign frame_done_cause = finish_cause;
    assign frame_done_edges = edges;

    // Build the start and end records
    logic [63:0] record_data;

    assign record_data = (fsm == F_START) ? {48'd0, frame_number}
                                          : {edges, 8'd0, cause, 3'd0, end_valid, frame_number};
    assign frame_rec_tag   = (fsm == F_START) ? 2'd1 : 2'd2;
    assign frame_rec_code1 = '0;

    secded_enc record_encoder (.data(record_data), .code(frame_rec_code0));

    // Broadcast the style words from voted registers
    logic       style_we_next;
    logic [7:0] style_addr_next;

    assign style_we_next   = copy_word;
    assign style_addr_next = copy_count[7:0];
    assign cw_ready        = !rst;

    tmr_reg #(.WIDTH(9)) style_port_reg (
        .clk, .rst, .d({style_we_next, style_addr_next}), .q({style_we, style_addr})
    );

    always_ff @(posedge clk)
        if (copy_word) style_wdata <= cw_data;

    // Judge a list completion from the registered states, because the take, the frame end and a link loss in
    // the same clock change no buffer that is being written. This keeps the waiting list's update short.
    logic done_writing, done_clean, list_done_ok;

    assign done_writing = bufmsg_buffer != 2'd3 && buffer_state[bufmsg_buffer] == WRITING;
    assign done_clean   = !writing_tainted && input_up && buffer_frame[bufmsg_buffer] == bufmsg_frame;
    assign list_done_ok = bufmsg_valid && !start && !sram_rst_evt && bufmsg_kind == LIST_DONE && done_writing &&
                          done_clean;

    // Follow the one waiting list: a clean completion replaces it, and the take or a link loss ends it
    assign waiting_found_next = list_done_ok || (waiting_found && !take_now && !(link_loss && !start));
    assign waiting_index_next = list_done_ok ? bufmsg_buffer : waiting_index;

    // Step the buffers, one event group after another
    logic [1:0] dropped, poisoned, refused;

    always_comb begin
        logic [1:0] state [3];
        logic [1:0] picked [3];
        logic       free_found;
        logic [1:0] free_index;

        for (int b = 0; b < 3; b++) begin
            state[b]  = buffer_state[b];
            picked[b] = buffer_state[b];
        end
        free_found           = 1'b0;
        free_index           = '0;
        buffer_frame_next    = buffer_frame;
        writing_tainted_next = writing_tainted;
        library_valid_next   = library_valid;
        glyph_loading_next   = glyph_loading;
        glyph_tainted_next   = glyph_tainted;
        dropped              = '0;
        poisoned             = '0;
        refused              = '0;
        bufmsg_ready         = 1'b0;
        grant_valid          = 1'b0;
        grant_ok             = 1'b0;
        grant_buffer         = '0;

        // Take the waiting list for the frame started in the last cycle
        if (take_now) state[frame_buffer] = RENDERING;

        // Free the rendered list at the frame end
        if (finish && state[frame_buffer] == RENDERING) state[frame_buffer] = FREE;

        // Drop the waiting list and taint the loads in flight on a link loss
        if (link_loss) begin
            for (int b = 0; b < 3; b++) begin
                if (state[b] == WAITING && !start) state[b] = FREE;
                if (state[b] == WRITING) writing_tainted_next = 1'b1;
            end
            if (glyph_loading) glyph_tainted_next = 1'b1;
        end

        if (sram_rst_evt) begin
            // Poison what the sram side was writing, since it has forgotten it
            for (int b = 0; b < 3; b++)
                if (state[b] == WRITING) begin
                    state[b] = FREE;
                    poisoned = poisoned + 1'b1;
                end
            if (glyph_loading) begin
                glyph_loading_next = 1'b0;
                library_valid_next = 1'b0;
                poisoned           = poisoned + 1'b1;
            end
        end else if (bufmsg_valid && !start) begin
            case (bufmsg_kind)
                // A new request ends whatever was still being written
                LIST_REQ: begin
                    for (int b = 0; b < 3; b++) picked[b] = (state[b] == WRITING) ? FREE : state[b];
                    for (int b = 2; b >= 0; b--)
                        if (picked[b] == FREE) begin
                            free_found = 1'b1;
                            free_index = 2'(b);
                        end
                    grant_valid  = 1'b1;
                    grant_ok     = free_found;
                    grant_buffer = free_index;
                    bufmsg_ready = grant_ready;
                    if (grant_ready) begin
                        for (int b = 0; b < 3; b++) begin
                            if (state[b] == WRITING) poisoned = poisoned + 1'b1;
                            state[b] = picked[b];
                        end
                        if (glyph_loading) begin
                            glyph_loading_next = 1'b0;
                            library_valid_next = 1'b0;
                            poisoned           = poisoned + 1'b1;
                        end
                        if (free_found) begin
                            state[free_index]             = WRITING;
                            buffer_frame_next[free_index] = bufmsg_frame;
                            writing_tainted_next          = input_seen && !input_up;
                        end
                    end
                end

                LIST_DONE: begin
                    bufmsg_ready = 1'b1;
                    if (done_writing) begin
                        if (!done_clean) begin
                            state[bufmsg_buffer] = FREE;
                            poisoned             = poisoned + 1'b1;
                        end else begin
                            // The newest complete list wins
                            for (int b = 0; b < 3; b++)
                                if (state[b] == WAITING) begin
                                    state[b] = FREE;
                                    dropped  = dropped + 1'b1;
                                end
                            state[bufmsg_buffer] = WAITING;
                        end
                    end
                end

                LIST_POISON: begin
                    bufmsg_ready = 1'b1;
                    if (bufmsg_buffer != 2'd3 && state[bufmsg_buffer] == WRITING) begin
                        state[bufmsg_buffer] = FREE;
                        poisoned             = poisoned + 1'b1;
                    end
                end

                // A load is granted only while no frame runs, and a frame start in the same cycle wins
                GLYPH_REQ: begin
                    grant_valid  = 1'b1;
                    grant_ok     = fsm == F_IDLE && !start;
                    bufmsg_ready = grant_ready;
                    if (grant_ready) begin
                        for (int b = 0; b < 3; b++)
                            if (state[b] == WRITING) begin
                                state[b] = FREE;
                                poisoned = poisoned + 1'b1;
                            end
                        if (glyph_loading) begin
                            library_valid_next = 1'b0;
                            poisoned           = poisoned + 1'b1;
                        end
                        glyph_loading_next = grant_ok;
                        glyph_tainted_next = input_seen && !input_up;
                        if (grant_ok) library_valid_next = 1'b0;
                        else          refused            = 2'd1;
                    end
                end

                GLYPH_DONE: begin
                    bufmsg_ready = 1'b1;
                    if (glyph_loading) begin
                        glyph_loading_next = 1'b0;
                        library_valid_next = !glyph_tainted && input_up;
                        if (glyph_tainted || !input_up) poisoned = poisoned + 1'b1;
                    end
                end

                GLYPH_POISON: begin
                    bufmsg_ready = 1'b1;
                    if (glyph_loading) begin
                        glyph_loading_next = 1'b0;
                        library_valid_next = 1'b0;
                        poisoned           = poisoned + 1'b1;
                    end
                end

                default:
                    bufmsg_ready = 1'b1;
            endcase
        end

        buffer_state_next = {state[2], state[1], state[0]};
    end

`ifndef SYNTHESIS
    // Report a waiting list register that disagrees with the buffer states
    always_ff @(posedge clk) begin
        logic found;
        found = 1'b0;
        for (int b = 0; b < 3; b++)
            if (buffer_state[b] == WAITING) begin
                found = 1'b1;
                if (!waiting_found || waiting_index != 2'(b))
                    $error("frame_ctrl: buffer %0d waits but the waiting register holds %b, %0d", b, waiting_found,
                           waiting_index);
            end
        if (waiting_found && !found) $error("frame_ctrl: waiting register set with no buffer waiting");
    end
`endif

    // Follow the headers between the link and the buffer protocol in three counts: in_fifo from the link's
    // push to the SRAM controller's take, in_sram from there to the engine's take of the request, and granted
    // from that take until the header leaves the SRAM controller's word buffer. The counts and their receivers
    // see only the device reset, so an engine reset leaves them exact.
    logic header_pushed, header_taken, header_refused, header_left, request_taken;

    toggle_sync header_sync  (.clk, .rst(rst_device), .toggle(rx_evt_header_toggle),     .pulse(header_pushed));
    toggle_sync taken_sync   (.clk, .rst(rst_device), .toggle(sram_header_taken_toggle), .pulse(header_taken));
    toggle_sync refused_sync (.clk, .rst(rst_device), .toggle(rx_evt_refused_toggle),    .pulse(header_refused));
    toggle_sync left_sync    (.clk, .rst(rst_device), .toggle(sram_header_left_toggle),  .pulse(header_left));

    assign request_taken = bufmsg_valid && bufmsg_ready && (bufmsg_kind == LIST_REQ || bufmsg_kind == GLYPH_REQ);

    // See the resets that empty the FIFO (either side's) and the word buffer (sram), and the end of an engine
    // reset, after which the SRAM controller asks again for a header whose grant the reset lost
    logic fifo_rst_async, fifo_in_reset, sram_rst_async, sram_in_reset;
    logic fifo_was_in_reset, sram_was_in_reset, engine_was_in_reset;
    logic fifo_rebase, sram_rebase, engine_rebase;

    reset_sync fifo_reset_view (.clk, .rst_in(rst_link_rx || rst_sram), .rst_out(fifo_rst_async));
    reset_sync sram_reset_view (.clk, .rst_in(rst_sram),                .rst_out(sram_rst_async));
    tmr_sync #(.WIDTH(2)) reset_view_sync (.clk, .d({fifo_rst_async, sram_rst_async}), .q({fifo_in_reset, sram_in_reset}));

    tmr_reg #(.WIDTH(3)) reset_view_reg (
        .clk, .rst(rst_device),
        .d({fifo_in_reset, sram_in_reset, rst}),
        .q({fifo_was_in_reset, sram_was_in_reset, engine_was_in_reset})
    );

    assign fifo_rebase   = fifo_was_in_reset && !fifo_in_reset;
    assign sram_rebase   = sram_was_in_reset && !sram_in_reset;
    assign engine_rebase = engine_was_in_reset && !rst;

    // Step the counts, and at the end of each reset take what is left in them as lost. A header whose grant
    // an engine reset lost goes back to in_sram, since it will be asked for again, and an sram reset that ends
    // within the engine reset loses it with the rest, since the reset buffer table no longer holds it.
    logic signed [4:0] in_fifo, in_fifo_next, in_sram, in_sram_next, granted, granted_next;
    logic signed [4:0] in_sram_all, in_fifo_step, in_sram_step, granted_step;
    logic        [5:0] lost;

    // Form each step as one signed value, so that the late request take feeds a single adder. The counts
    // stay within a few headers, so they need no saturation.
    function automatic logic signed [4:0] step_of(input logic up, input logic down);
        if (up && !down)      return 5'sd1;
        else if (down && !up) return -5'sd1;
        else                  return 5'sd0;
    endfunction

    always_comb begin
        in_fifo_step = step_of(header_pushed, header_taken);
        in_sram_step = step_of(header_taken, request_taken);
        granted_step = step_of(request_taken, header_left);
        in_sram_all  = (engine_rebase || (sram_rebase && rst)) ? in_sram + granted : in_sram;
        in_fifo_next = (fifo_rebase ? 5'sd0 : in_fifo) + in_fifo_step;
        in_sram_next = (sram_rebase ? 5'sd0 : in_sram_all) + in_sram_step;
        granted_next = ((sram_rebase || engine_rebase) ? 5'sd0 : granted) + granted_step;
        lost         = 6'(header_refused);
        if (fifo_rebase && in_fifo > 5'sd0)     lost += 6'(in_fifo);
        if (sram_rebase && in_sram_all > 5'sd0) lost += 6'(in_sram_all);
    end

    tmr_reg #(.WIDTH(15)) in_flight_reg (
        .clk, .rst(rst_device),
        .d({in_fifo_next, in_sram_next, granted_next}),
        .q({in_fifo, in_sram, granted})
    );

    // Hold what is lost while the engine is in reset, because the counters stay at zero until it ends, and
    // count it in the first clock after. The loss is registered first, to keep the sums short.
    logic [5:0] lost_late, lost_held, lost_counted;

    function automatic logic [5:0] add_losses(input logic [5:0] a, input logic [5:0] b);
        logic [6:0] sum;
        sum = 7'(a) + 7'(b);
        return sum[6] ? 6'd63 : sum[5:0];
    endfunction

    tmr_reg #(.WIDTH(12)) lost_reg (
        .clk, .rst(rst_device),
        .d({lost, rst ? add_losses(lost_held, lost_late) : 6'd0}),
        .q({lost_late, lost_held})
    );

    assign lost_counted = add_losses(lost_late, lost_held);

    // Output valid flag and the sticky error flag
    logic       any_uncorrectable, clear_seen;
    logic [1:0] counter_corrected, counter_uncorrectable;

    assign any_uncorrectable = |uncorrectable_evt || fetch_uncorrectable || lane_uncorrectable ||
                               (copy_word && cw_uncorrectable) || |counter_uncorrectable;
    assign clear_seen        = ctr_clear && ctr_clear_index == CLEAR_SEEN;

    always_comb begin
        out_valid_next = out_valid;
        if (finish) out_valid_next = finish_valid;
        if (!input_up || tx_abort || watchdog_expired) out_valid_next = 1'b0;
    end

    assign seen_next = (uncorrectable_seen || any_uncorrectable) && !clear_seen;

    // Count events, the counter RAM's own findings included; the increments are registered, so a clear in the
    // cycle they land wins
    localparam int SUM_WIDTH = $clog2(EVENTS + 6);

    logic                 valid_event, aborted_event, link_event, crc_counted, seq_counted, watchdog_event;
    logic [1:0]           dropped_q, poisoned_q, refused_q;
    logic [5:0]           lost_q;
    logic [SUM_WIDTH-1:0] corrected_next, uncorrectable_next, corrected_q, uncorrectable_q;
    logic [COUNTERS-1:0][7:0] increment;

    always_comb begin
        int corrected_sum, uncorrectable_sum;
        corrected_sum     = int'(counter_corrected[0]) + int'(counter_corrected[1]);
        uncorrectable_sum = int'(fetch_uncorrectable) + int'(lane_uncorrectable) + int'(copy_word && cw_uncorrectable) +
                            int'(counter_uncorrectable[0]) + int'(counter_uncorrectable[1]);
        for (int i = 0; i < EVENTS; i++) begin
            corrected_sum     += int'(corrected_evt[i]);
            uncorrectable_sum += int'(uncorrectable_evt[i]);
        end
        corrected_next     = SUM_WIDTH'(corrected_sum);
        uncorrectable_next = SUM_WIDTH'(uncorrectable_sum);
    end

    tmr_reg #(.WIDTH(18 + 2 * SUM_WIDTH)) increment_reg (
        .clk, .rst,
        .d({finish && finish_valid, finish && !finish_valid, link_loss, crc_event, seq_event, watchdog_expired,
            dropped, poisoned, refused, lost_counted, corrected_next, uncorrectable_next}),
        .q({valid_event, aborted_event, link_event, crc_counted, seq_counted, watchdog_event,
            dropped_q, poisoned_q, refused_q, lost_q, corrected_q, uncorrectable_q})
    );

    always_comb begin
        increment                       = '0;
        increment[FRAMES_VALID]         = 8'(valid_event);
        increment[FRAMES_ABORTED]       = 8'(aborted_event);
        increment[LISTS_DROPPED]        = 8'(dropped_q);
        increment[LISTS_POISONED]       = 8'(poisoned_q) + 8'(lost_q);
        increment[GLYPH_LOADS_REFUSED]  = 8'(refused_q);
        increment[CORRECTED_ERRORS]     = 8'(corrected_q);
        increment[UNCORRECTABLE_ERRORS] = 8'(uncorrectable_q);
        increment[LINK_LOSSES]          = 8'(link_event);
        increment[CRC_ERRORS]           = 8'(crc_counted);
        increment[SEQUENCE_GAPS]        = 8'(seq_counted);
        increment[WATCHDOG_EXPIRIES]    = 8'(watchdog_event);
    end

    localparam logic [COUNTERS-1:0] WIDE_COUNTERS = (COUNTERS'(1) << LISTS_DROPPED) | (COUNTERS'(1) << LISTS_POISONED) |
                                                    (COUNTERS'(1) << CORRECTED_ERRORS) |
                                                    (COUNTERS'(1) << UNCORRECTABLE_ERRORS) |
                                                    (COUNTERS'(1) << CRC_ERRORS) | (COUNTERS'(1) << SEQUENCE_GAPS);

    frame_counters #(.COUNT(COUNTERS), .WIDE(WIDE_COUNTERS)) counters (
        .clk, .rst, .increment,
        .read(ctr_req), .read_index(ctr_index), .read_valid(ctr_resp_valid), .read_data(ctr_resp_data),
        .clear(ctr_clear), .clear_index(ctr_clear_index),
        .ram_corrected(counter_corrected), .ram_uncorrectable(counter_uncorrectable)
    );

    // Heartbeat
    logic [24:0] beat;

    tmr_reg #(.WIDTH(25)) beat_reg (.clk, .rst, .d(beat + 1'b1), .q(beat));

    assign heartbeat = beat[24];

endmodule
