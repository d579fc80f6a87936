// SRAM controller

module sram_ctrl #(
    parameter int         SCRUB_INTERVAL = 1024,
    parameter int         FILL_WORDS     = 1 << 20,
    parameter logic [2:0] TAG_LIST_HDR   = 3'd0,
    parameter logic [2:0] TAG_LIST_WORD  = 3'd1,
    parameter logic [2:0] TAG_LIST_DONE  = 3'd2,
    parameter logic [2:0] TAG_GLYPH_HDR  = 3'd3,
    parameter logic [2:0] TAG_GLYPH_WORD = 3'd4,
    parameter logic [2:0] TAG_GLYPH_DONE = 3'd5
) (
    // sram domain
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_device,

    output logic [19:0] sram_a,
    output logic        sram_ce_n,
    output logic        sram_we_n,
    output logic        sram_oe_n,
    output logic        sram_adv_ld_n,
    output logic [71:0] sram_dq_out,
    output logic [71:0] sram_dq_release,
    input  logic [71:0] sram_dq_in,

    output logic        fill_done,

    input  logic        rx_word_valid,
    output logic        rx_word_ready,
    input  logic [2:0]  rx_word_tag,
    input  logic [71:0] rx_word_code,

    // engine domain
    input  logic        clk_engine,
    input  logic        rst_engine,

    input  logic        rd_req_valid,
    output logic        rd_req_ready,
    input  logic [19:0] rd_req_addr,
    output logic        rd_resp_valid,
    input  logic        rd_resp_ready,
    output logic [71:0] rd_resp_code,

    output logic        sram_rst_evt,

    output logic        bufmsg_valid,
    input  logic        bufmsg_ready,
    output logic [2:0]  bufmsg_kind,
    output logic [1:0]  bufmsg_buffer,
    output logic [15:0] bufmsg_frame,

    input  logic        grant_valid,
    output logic        grant_ready,
    input  logic        grant_ok,
    input  logic [1:0]  grant_buffer,

    output logic        scrub_corrected_evt,
    output logic        scrub_uncorrectable_evt,
    output logic        header_taken_toggle,
    output logic        header_left_toggle
);

    localparam logic [2:0] LIST_REQ     = 3'd0;
    localparam logic [2:0] LIST_DONE    = 3'd1;
    localparam logic [2:0] LIST_POISON  = 3'd2;
    localparam logic [2:0] GLYPH_REQ    = 3'd3;
    localparam logic [2:0] GLYPH_DONE   = 3'd4;
    localparam logic [2:0] GLYPH_POISON = 3'd5;

    localparam logic [2:0] WP_IDLE        = 3'd0;
    localparam logic [2:0] WP_LIST_GRANT  = 3'd1;
    localparam logic [2:0] WP_LIST        = 3'd2;
    localparam logic [2:0] WP_GLYPH_GRANT = 3'd3;
    localparam logic [2:0] WP_GLYPH       = 3'd4;
    localparam logic [2:0] WP_LIST_ASK    = 3'd5;
    localparam logic [2:0] WP_GLYPH_ASK   = 3'd6;
    localparam logic [2:0] WP_HEADER      = 3'd7;

    localparam logic [1:0] SCRUB_IDLE      = 2'd0;
    localparam logic [1:0] SCRUB_DUE       = 2'd1;
    localparam logic [1:0] SCRUB_READING   = 2'd2;
    localparam logic [1:0] SCRUB_WRITEBACK = 2'd3;

    localparam int TIMER_WIDTH = $clog2(SCRUB_INTERVAL + 1);
    localparam int QUEUE_DEPTH = 8;
    localparam int STAGES      = 6;

    // Watch the engine reset from this side
    logic engine_rst_async, engine_rst_seen;

    reset_sync engine_reset_view (.clk, .rst_in(rst_engine), .rst_out(engine_rst_async));
    tmr_sync   engine_reset_sync (.clk, .d(engine_rst_async), .q(engine_rst_seen));

    // Zero fill state
    logic        filled, filled_next;
    logic [19:0] fill_addr, fill_addr_next;

    tmr_reg #(.WIDTH(1))  filled_reg    (.clk, .rst(rst_device), .d(filled_next),    .q(filled));
    tmr_reg #(.WIDTH(20)) fill_addr_reg (.clk, .rst,             .d(fill_addr_next), .q(fill_addr));

    assign fill_done = filled;

    // Take link words into a two-entry buffer, so that the decode starts from a flop and the FIFO pop depends
    // on registers alone. Each entry keeps its tag as one flag per kind, which keeps the write path shallow.
    localparam int LIST_HDR_WORD  = 0;
    localparam int GLYPH_HDR_WORD = 1;
    localparam int LIST_BODY      = 2;
    localparam int GLYPH_BODY     = 3;
    localparam int LIST_END       = 4;
    localparam int GLYPH_END      = 5;

    function automatic logic [5:0] classify(input logic [2:0] tag);
        classify                 = '0;
        classify[LIST_HDR_WORD]  = tag == TAG_LIST_HDR;
        classify[GLYPH_HDR_WORD] = tag == TAG_GLYPH_HDR;
        classify[LIST_BODY]      = tag == TAG_LIST_WORD;
        classify[GLYPH_BODY]     = tag == TAG_GLYPH_WORD;
        classify[LIST_END]       = tag == TAG_LIST_DONE;
        classify[GLYPH_END]      = tag == TAG_GLYPH_DONE;
    endfunction

    logic [1:0]       entry_full, entry_full_next;
    logic [1:0]       entry_early, entry_early_next;
    logic [1:0][5:0]  entry_kind, entry_kind_next;
    logic [1:0][7:0]  entry_syndrome, entry_syndrome_next;
    logic [7:0]       word_syndrome;
    logic [1:0][71:0] entry_code;
    logic             entry_write, entry_read, word_load, head_pop, head_full;
    logic [5:0]       head_kind;
    logic             head_early;
    logic [71:0]      head_code;

    // Decide a clock ahead whether the buffer will have room; the pop in the first clock of an engine reset
    // only adds a word to the buffer. Words are taken during the zero fill too, and each is marked early, so
    // that a load of any length sent before the fill ends is poisoned and none of it is written.
    logic accepting;

    assign rx_word_ready = accepting && !rst;
    assign word_load     = rx_word_valid && rx_word_ready;

    // Form the syndrome of each word as it is taken, for the header decode
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the syndrome is used
    logic [63:0] word_data_unused;
    logic        word_corrected_unused, word_uncorrectable_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    secded_dec word_check (
        .code(rx_word_code), .data(word_data_unused),
        .corrected(word_corrected_unused), .uncorrectable(word_uncorrectable_unused), .syndrome(word_syndrome)
    );

    always_comb begin
        entry_full_next     = entry_full;
        entry_early_next    = entry_early;
        entry_kind_next     = entry_kind;
        entry_syndrome_next = entry_syndrome;
        if (head_pop) entry_full_next[entry_read] = 1'b0;
        if (word_load) begin
            entry_full_next[entry_write]     = 1'b1;
            entry_early_next[entry_write]    = !filled;
            entry_kind_next[entry_write]     = classify(rx_word_tag);
            entry_syndrome_next[entry_write] = word_syndrome;
        end
    end

    // Leave the pop out of the room decision, so that it depends on no decision of the write path
    logic [1:0] entry_taken;

    assign entry_taken = entry_full | (word_load ? 2'(1 << entry_write) : 2'b00);

    tmr_reg #(.WIDTH(35)) word_reg (
        .clk, .rst,
        .d({entry_full_next, entry_early_next, entry_kind_next, entry_syndrome_next, entry_write ^ word_load,
            entry_read ^ head_pop, !(&entry_taken) && !engine_rst_seen}),
        .q({entry_full, entry_early, entry_kind, entry_syndrome, entry_write, entry_read, accepting})
    );

    always_ff @(posedge clk)
        if (word_load) entry_code[entry_write] <= rx_word_code;

    assign head_full  = entry_full[entry_read];
    assign head_kind  = entry_kind[entry_read];
    assign head_early = entry_early[entry_read];
    assign head_code  = entry_code[entry_read];

    // Buffer protocol crossings
    logic [62:0] message_copies, message_arrived;
    logic        message_push, message_accepted, message_here, message_take;
    logic [2:0]  message_kind, message_kind_next;
    logic        message_pending, message_pending_next;
    logic [20:0] message_voted, message_held;
    logic        message_full;

    fifo_async #(.WIDTH(63), .DEPTH(2)) message_fifo (
        .wr_clk(clk), .wr_rst(rst),
        .wr_valid(message_push), .wr_ready(message_accepted), .wr_data(message_copies),
        .rd_clk(clk_engine), .rd_rst(rst_engine),
        .rd_valid(message_here), .rd_ready(!message_full && !sram_rst_evt), .rd_data(message_arrived)
    );

    tmr_vote #(.WIDTH(21)) message_vote (
        .a(message_arrived[20:0]), .b(message_arrived[41:21]), .c(message_arrived[62:42]), .q(message_voted)
    );

    // Hold each message in a voted register on the engine side. While the sram reset is reported, nothing is
    // taken and a held message is dropped, since the reset has emptied the FIFO behind it.
    assign message_take = message_here && !message_full && !sram_rst_evt;

    tmr_reg #(.WIDTH(22)) message_reg (
        .clk(clk_engine), .rst(rst_engine),
        .d({message_take || (message_full && !bufmsg_ready && !sram_rst_evt),
            message_take ? message_voted : message_held}),
        .q({message_full, message_held})
    );

    assign bufmsg_valid = message_full;
    assign {bufmsg_kind, bufmsg_buffer, bufmsg_frame} = message_held;

    logic       grant_here, grant_take, grant_full, grant_use, grant_seen_ok;
    logic [8:0] grant_copies;
    logic [2:0] grant_voted;
    logic [1:0] grant_seen_buffer;

    fifo_async #(.WIDTH(9), .DEPTH(2)) grant_fifo (
        .wr_clk(clk_engine), .wr_rst(rst_engine),
        .wr_valid(grant_valid), .wr_ready(grant_ready), .wr_data({3{grant_ok, grant_buffer}}),
        .rd_clk(clk), .rd_rst(rst),
        .rd_valid(grant_here), .rd_ready(!grant_full), .rd_data(grant_copies)
    );

    tmr_vote #(.WIDTH(3)) grant_vote (
        .a(grant_copies[2:0]), .b(grant_copies[5:3]), .c(grant_copies[8:6]), .q(grant_voted)
    );

    assign grant_take = grant_here && !grant_full;

    tmr_reg #(.WIDTH(4)) grant_reg (
        .clk, .rst,
        .d({(grant_take || (grant_full && !grant_use)) && !engine_rst_seen,
            grant_take ? grant_voted : {grant_seen_ok, grant_seen_buffer}}),
        .q({grant_full, grant_seen_ok, grant_seen_buffer})
    );

    // Write path state
    logic [2:0]  wp_state, wp_state_next;
    logic [1:0]  wp_buffer, wp_buffer_next;
    logic [17:0] wp_offset, wp_offset_next;
    logic [15:0] wp_frame, wp_frame_next;
    logic        header_written, header_written_next;
    logic        buffer_full, buffer_full_next;
    logic        header_bad, header_bad_next;

    tmr_reg #(.WIDTH(3))  wp_state_reg  (.clk, .rst, .d(wp_state_next),  .q(wp_state));
    tmr_reg #(.WIDTH(2))  wp_buffer_reg (.clk, .rst, .d(wp_buffer_next), .q(wp_buffer));
    tmr_reg #(.WIDTH(18)) wp_offset_reg (.clk, .rst, .d(wp_offset_next), .q(wp_offset));
    tmr_reg #(.WIDTH(16)) wp_frame_reg  (.clk, .rst, .d(wp_frame_next),  .q(wp_frame));
    tmr_reg #(.WIDTH(7)) wp_flags_reg (
        .clk, .rst,
        .d({header_written_next, buffer_full_next, header_bad_next, message_pending_next, message_kind_next}),
        .q({header_written, buffer_full, header_bad, message_pending, message_kind})
    );

    assign message_push   = message_pending;
    assign message_copies = {3{message_kind, wp_buffer, wp_frame}};

    // Decode the header from the syndrome kept with the head word, over two registered steps, while the write
    // path waits two clocks; the state that asks for the buffer takes the corrected fields. A decoder fed with
    // the syndrome alone gives the correction mask.
    logic [7:0]  syndrome_held;
    logic        head_uncorrectable, head_valid, header_bad_seen;
    logic [17:0] head_data, header_seen;

    /* verilator lint_off UNUSEDSIGNAL */
    // Only the header bits of the mask are used
    logic [63:0] flip_mask;
    logic        mask_corrected_unused;
    logic [7:0]  mask_syndrome_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    tmr_reg #(.WIDTH(8)) syndrome_reg (.clk, .rst, .d(entry_syndrome[entry_read]), .q(syndrome_held));

    secded_dec header_correct (
        .code({syndrome_held, 64'd0}), .data(flip_mask),
        .corrected(mask_corrected_unused), .uncorrectable(head_uncorrectable), .syndrome(mask_syndrome_unused)
    );

    assign head_data  = head_code[17:0] ^ flip_mask[17:0];
    assign head_valid = head_full;

    tmr_reg #(.WIDTH(19)) header_reg (.clk, .rst, .d({head_uncorrectable, head_data}), .q({header_bad_seen, header_seen}));

    logic        write_wanted, write_go;
    logic [19:0] write_addr;
    logic        head_is_header;

    assign write_addr     = (wp_state == WP_GLYPH) ? {2'b11, wp_offset} : {wp_buffer, wp_offset};
    assign head_is_header = head_kind[LIST_HDR_WORD] || head_kind[GLYPH_HDR_WORD];

    // Say which head word the write path would write in this state
    always_comb begin
        write_wanted = 1'b0;
        if (!engine_rst_seen && !message_pending && head_valid)
            case (wp_state)
                WP_LIST:  write_wanted = header_written ? head_kind[LIST_BODY] && !buffer_full
                                                        : head_kind[LIST_HDR_WORD] && !header_bad;
                WP_GLYPH: write_wanted = head_kind[GLYPH_BODY];
                default:  write_wanted = 1'b0;
            endcase
    end

    // Step the write path
    always_comb begin
        wp_state_next        = wp_state;
        wp_buffer_next       = wp_buffer;
        wp_offset_next       = wp_offset;
        wp_frame_next        = wp_frame;
        header_written_next  = header_written;
        buffer_full_next     = buffer_full;
        header_bad_next      = header_bad;
        message_pending_next = message_pending && !message_accepted;
        message_kind_next    = message_kind;
        head_pop             = 1'b0;
        grant_use            = 1'b0;

        if (engine_rst_seen) begin
            wp_state_next        = WP_IDLE;
            message_pending_next = 1'b0;
        end else if (!message_pending) begin
            case (wp_state)
                // Wait two clocks for the corrected header, then take it into registers and ask
                WP_IDLE:
                    if (head_valid) begin
                        if (head_is_header) wp_state_next = WP_HEADER;
                        else                head_pop      = 1'b1;
                    end

                WP_HEADER:
                    wp_state_next = head_kind[LIST_HDR_WORD] ? WP_LIST_ASK : WP_GLYPH_ASK;

                // Poison a load whose header came during the fill, as for a bad header
                WP_LIST_ASK: begin
                    wp_frame_next        = header_seen[15:0];
                    header_bad_next      = header_bad_seen || head_early;
                    message_pending_next = 1'b1;
                    message_kind_next    = LIST_REQ;
                    wp_state_next        = WP_LIST_GRANT;
                end

                WP_GLYPH_ASK: begin
                    wp_offset_next       = header_seen;
                    header_bad_next      = header_bad_seen || head_early;
                    message_pending_next = 1'b1;
                    message_kind_next    = GLYPH_REQ;
                    wp_state_next        = WP_GLYPH_GRANT;
                end

                // The header waits in the word buffer for its grant
                WP_LIST_GRANT:
                    if (grant_full) begin
                        grant_use           = 1'b1;
                        wp_buffer_next      = grant_seen_buffer;
                        wp_offset_next      = '0;
                        header_written_next = 1'b0;
                        buffer_full_next    = 1'b0;
                        if (grant_seen_ok && !header_bad) begin
                            wp_state_next = WP_LIST;
                        end else begin
                            head_pop      = 1'b1;
                            wp_state_next = WP_IDLE;
                            if (grant_seen_ok) begin
                                message_pending_next = 1'b1;
                                message_kind_next    = LIST_POISON;
                            end
                        end
                    end

                WP_LIST:
                    if (head_valid && !write_wanted) begin
                        message_pending_next = 1'b1;
                        message_kind_next    = LIST_POISON;
                        wp_state_next        = WP_IDLE;
                        if (header_written && head_kind[LIST_END]) begin
                            head_pop          = 1'b1;
                            message_kind_next = LIST_DONE;
                        end else begin
                            // Leave a new header for the idle state to take
                            head_pop = header_written && !head_is_header;
                        end
                    end

                WP_GLYPH_GRANT:
                    if (grant_full) begin
                        grant_use     = 1'b1;
                        head_pop      = 1'b1;
                        wp_state_next = (grant_seen_ok && !header_bad) ? WP_GLYPH : WP_IDLE;
                        if (grant_seen_ok && header_bad) begin
                            message_pending_next = 1'b1;
                            message_kind_next    = GLYPH_POISON;
                        end
                    end

                WP_GLYPH:
                    if (head_valid && !write_wanted) begin
                        message_pending_next = 1'b1;
                        message_kind_next    = head_kind[GLYPH_END] ? GLYPH_DONE : GLYPH_POISON;
                        wp_state_next        = WP_IDLE;
                        head_pop             = !head_is_header;
                    end

            endcase
        end

        // Take the word of a write, decided a clock ahead; the state above only waits in that clock
        if (write_go) begin
            head_pop            = 1'b1;
            header_written_next = 1'b1;
            wp_offset_next      = wp_offset + 1'b1;
            buffer_full_next    = wp_state == WP_LIST && wp_offset == '1;
        end

        // Drop a grant that no request is waiting for
        if (wp_state != WP_LIST_GRANT && wp_state != WP_GLYPH_GRANT) grant_use = 1'b1;
    end

    // Read requests from the engine, address sent three times
    logic        request_arrived, request_take, request_valid, read_go;
    logic [59:0] request_arrived_copies, request_copies;
    logic [19:0] request_addr;
    logic [1:0]  request_used;

    fifo_async #(.WIDTH(60), .DEPTH(8)) request_fifo (
        .wr_clk(clk_engine), .wr_rst(rst_engine),
        .wr_valid(rd_req_valid), .wr_ready(rd_req_ready), .wr_data({3{rd_req_addr}}),
        .rd_clk(clk), .rd_rst(rst),
        .rd_valid(request_arrived), .rd_ready(request_take), .rd_data(request_arrived_copies)
    );

    // Stage requests locally, so that the FIFO pop does not wait for the issue decision
    assign request_take = request_arrived && request_used != 2'd2 && !engine_rst_seen;

    sram_queue #(.WIDTH(60), .DEPTH(2)) request_queue (
        .clk, .rst, .flush(engine_rst_seen),
        .wr_valid(request_take), .wr_data(request_arrived_copies),
        .rd_valid(request_valid), .rd_ready(read_go), .rd_data(request_copies),
        .used(request_used)
    );

    tmr_vote #(.WIDTH(20)) request_vote (
        .a(request_copies[19:0]), .b(request_copies[39:20]), .c(request_copies[59:40]), .q(request_addr)
    );

    // Scrubber state
    logic [1:0]             scrub_phase, scrub_phase_next;
    logic [19:0]            scrub_addr, scrub_addr_next;
    logic [TIMER_WIDTH-1:0] scrub_timer, scrub_timer_next;
    logic                   result_valid, result_corrected, result_uncorrectable;
    logic                   corrected_toggle, uncorrectable_toggle;
    logic [71:0]            writeback_code;

    tmr_reg #(.WIDTH(2))           scrub_phase_reg (.clk, .rst, .d(scrub_phase_next), .q(scrub_phase));
    tmr_reg #(.WIDTH(20))          scrub_addr_reg  (.clk, .rst, .d(scrub_addr_next),  .q(scrub_addr));
    tmr_reg #(.WIDTH(TIMER_WIDTH)) scrub_timer_reg (.clk, .rst, .d(scrub_timer_next), .q(scrub_timer));

    // Issue stage and the two commands before it
    logic        cmd_valid, cmd_write;
    logic [19:0] cmd_addr;
    logic [71:0] cmd_wdata;
    logic        last_valid, last_write, before_valid, before_write;
    logic [19:0] last_addr;

    // Never reset, so that an asynchronous reset cannot reach the pins mid-cycle
    tmr_reg #(.WIDTH(22)) last_cmd_reg (
        .clk, .rst(1'b0), .d({cmd_valid, cmd_write, cmd_addr}), .q({last_valid, last_write, last_addr})
    );
    tmr_reg #(.WIDTH(2)) before_cmd_reg (
        .clk, .rst(1'b0), .d({last_valid, last_write}), .q({before_valid, before_write})
    );

    // Count read credits against the response queue, returning each one a clock after its word leaves
    logic                         do_fill, do_writeback, do_scrub, do_write, do_read, recent_write;
    logic [STAGES-1:0]            fetch_tag, scrub_tag, fetch_tag_next, scrub_tag_next;
    logic [$clog2(QUEUE_DEPTH):0] credits, credits_next;
    logic                         response_pop, credit_back;

    always_comb begin
        credits_next = credits - ($clog2(QUEUE_DEPTH) + 1)'(do_read) + ($clog2(QUEUE_DEPTH) + 1)'(credit_back);
        if (engine_rst_seen) credits_next = ($clog2(QUEUE_DEPTH) + 1)'(QUEUE_DEPTH);
    end

    tmr_reg #(.WIDTH($clog2(QUEUE_DEPTH) + 2), .RESET({($clog2(QUEUE_DEPTH) + 1)'(QUEUE_DEPTH), 1'b0})) credit_reg (
        .clk, .rst, .d({credits_next, response_pop && !engine_rst_seen}), .q({credits, credit_back})
    );

    // Hold fetch reads for two cycles after a write-back; they never meet list writes, since a rendered buffer is never written
    logic [1:0] writeback_recent;

    tmr_reg #(.WIDTH(2)) writeback_recent_reg (.clk, .rst, .d({writeback_recent[0], do_writeback}), .q(writeback_recent));

    // Register the write decision, so the command choice starts from flops; the head word stays until it is written
    logic write_ready;

    tmr_reg #(.WIDTH(1)) write_ready_reg (.clk, .rst, .d(write_wanted && !write_go && !engine_rst_seen), .q(write_ready));

    // Hold a scrub read while any write is in the SRAM pipeline
    assign recent_write = (last_valid && last_write) || (before_valid && before_write);

    // Choose one command per cycle; a read yields to a waiting write
    logic pick_scrub_addr;

    assign do_fill      = !rst && !filled;
    assign do_writeback = !rst && filled && scrub_phase == SCRUB_WRITEBACK;
    assign do_scrub     = !rst && filled && scrub_phase == SCRUB_DUE && !recent_write;
    assign do_write     = !rst && filled && scrub_phase == SCRUB_IDLE && write_ready && !engine_rst_seen;
    assign do_read      = !rst && filled && scrub_phase != SCRUB_WRITEBACK && !do_scrub &&
                          !(write_ready && scrub_phase == SCRUB_IDLE) && !engine_rst_seen && request_valid &&
                          credits != '0 && writeback_recent == 2'b00;

    assign write_go = do_write;
    assign read_go  = do_read;

    assign cmd_valid = do_fill || do_writeback || do_scrub || do_write || do_read;
    assign cmd_write = do_fill || do_writeback || do_write;

    // Select the address from flags that need no decision, since the command valid bit qualifies it
    assign pick_scrub_addr = scrub_phase == SCRUB_WRITEBACK || (scrub_phase == SCRUB_DUE && !recent_write);

    always_comb begin
        if (!filled)                                        cmd_addr = fill_addr;
        else if (pick_scrub_addr)                           cmd_addr = scrub_addr;
        else if (write_ready && scrub_phase == SCRUB_IDLE)  cmd_addr = write_addr;
        else                                                cmd_addr = request_addr;

        if (!filled)                                cmd_wdata = '0;
        else if (scrub_phase == SCRUB_WRITEBACK)    cmd_wdata = writeback_code;
        else                                        cmd_wdata = head_code;
    end

    // Step the fill
    always_comb begin
        filled_next    = filled;
        fill_addr_next = fill_addr;
        if (do_fill) begin
            fill_addr_next = fill_addr + 1'b1;
            if (fill_addr == 20'(FILL_WORDS - 1)) filled_next = 1'b1;
        end
    end

    // Step the scrubber
    always_comb begin
        scrub_phase_next = scrub_phase;
        scrub_addr_next  = scrub_addr;
        scrub_timer_next = scrub_timer;
        case (scrub_phase)
            SCRUB_IDLE:
                if (filled) begin
                    scrub_timer_next = scrub_timer + 1'b1;
                    if (scrub_timer == TIMER_WIDTH'(SCRUB_INTERVAL - 1)) begin
                        scrub_timer_next = '0;
                        scrub_phase_next = SCRUB_DUE;
                    end
                end
            SCRUB_DUE:
                if (do_scrub) scrub_phase_next = SCRUB_READING;
            SCRUB_READING:
                if (result_valid) begin
                    if (result_corrected) begin
                        scrub_phase_next = SCRUB_WRITEBACK;
                    end else begin
                        scrub_phase_next = SCRUB_IDLE;
                        scrub_addr_next  = scrub_addr + 1'b1;
                    end
                end
            default:
                if (do_writeback) begin
                    scrub_phase_next = SCRUB_IDLE;
                    scrub_addr_next  = scrub_addr + 1'b1;
                end
        endcase
    end

    // Tag the read pipeline
    assign fetch_tag_next = {fetch_tag[STAGES-2:0] & {(STAGES - 1){!engine_rst_seen}}, do_read};
    assign scrub_tag_next = {scrub_tag[STAGES-2:0], do_scrub};

    tmr_reg #(.WIDTH(2 * STAGES)) tag_reg (
        .clk, .rst, .d({fetch_tag_next, scrub_tag_next}), .q({fetch_tag, scrub_tag})
    );

    // Pin registers in the I/O cells, loaded every clock from the voted command
    logic [71:0] wdata_issue, wdata_launch, wdata_hold;
    logic        pin_write, oe_pending;
    logic        ce_n_next, we_n_next;

    // The sram reset gates the command as data, so the pins change only on a clock edge
    assign ce_n_next = !(last_valid && !rst);
    assign we_n_next = !(last_valid && last_write && !rst);

    for (genvar i = 0; i < 20; i++) begin : address_pin
        OFS1P3DX address_register (.SCLK(clk), .CD(rst_device), .SP(1'b1), .D(last_addr[i]), .Q(sram_a[i]));
    end

    // Preset the enables, so that the device reset and configuration leave the SRAM deselected
    OFS1P3BX chip_enable_register  (.SCLK(clk), .PD(rst_device), .SP(1'b1), .D(ce_n_next), .Q(sram_ce_n));
    OFS1P3BX write_enable_register (.SCLK(clk), .PD(rst_device), .SP(1'b1), .D(we_n_next), .Q(sram_we_n));

    // Follow the write on the pins with voted flags, and drive its data two clocks after the command
    /* verilator lint_off SYNCASYNCNET */
    tmr_reg #(.WIDTH(2)) oe_reg (
        .clk, .rst(rst_device), .d({last_valid && last_write && !rst, pin_write}), .q({pin_write, oe_pending})
    );
    /* verilator lint_on SYNCASYNCNET */

    // Hold OE# with the device reset and ADV/LD# low without a flop, so an upset cannot reach either
    assign sram_oe_n     = rst_device;
    assign sram_adv_ld_n = 1'b0;

    always_ff @(posedge clk) begin
        wdata_issue  <= cmd_wdata;
        wdata_launch <= wdata_issue;
        wdata_hold   <= wdata_launch;
    end

    // Drive, release and capture each data pin in its own I/O cell. The three registers of a pin share the
    // cell's one set/reset line, so the data and capture registers are cleared by the device reset as well.
    logic [71:0] dq_capture, dq_word;

    for (genvar i = 0; i < 72; i++) begin : data_pin
        OFS1P3DX data_register    (.SCLK(clk), .CD(rst_device), .SP(1'b1), .D(wdata_hold[i]), .Q(sram_dq_out[i]));
        OFS1P3BX release_register (.SCLK(clk), .PD(rst_device), .SP(1'b1), .D(!oe_pending),   .Q(sram_dq_release[i]));
        IFS1P3DX capture_register (.SCLK(clk), .CD(rst_device), .SP(1'b1), .D(sram_dq_in[i]),  .Q(dq_capture[i]));
    end

    always_ff @(posedge clk)
        dq_word <= dq_capture;

    // Check the scrubbed word over three clocks: hold it, register its syndrome, then classify it and form the
    // corrected codeword by flipping the bit that the syndrome names
    logic [71:0] scrub_code;
    logic [7:0]  scrub_syndrome, scrub_syndrome_held;
    logic        scrub_loaded, scrub_checked, scrub_corrected, scrub_uncorrectable;
    logic [63:0] scrub_flip;
    logic [7:0]  check_flip;

    /* verilator lint_off UNUSEDSIGNAL */
    // The decoders give a syndrome and a correction mask
    logic [63:0] scrub_data_unused;
    logic        scrub_corrected_unused, scrub_uncorrectable_unused;
    logic [7:0]  flip_syndrome_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk)
        if (scrub_tag[STAGES-1]) scrub_code <= dq_word;

    secded_dec scrub_check (
        .code(scrub_code), .data(scrub_data_unused),
        .corrected(scrub_corrected_unused), .uncorrectable(scrub_uncorrectable_unused), .syndrome(scrub_syndrome)
    );

    tmr_reg #(.WIDTH(10)) scrub_check_reg (
        .clk, .rst,
        .d({scrub_tag[STAGES-1], scrub_loaded, scrub_syndrome}),
        .q({scrub_loaded, scrub_checked, scrub_syndrome_held})
    );

    secded_dec scrub_correct (
        .code({scrub_syndrome_held, 64'd0}), .data(scrub_flip),
        .corrected(scrub_corrected), .uncorrectable(scrub_uncorrectable), .syndrome(flip_syndrome_unused)
    );

    always_comb
        for (int i = 0; i < 8; i++) check_flip[i] = scrub_syndrome_held == 8'(1 << i);

    tmr_reg #(.WIDTH(3)) result_reg (
        .clk, .rst,
        .d({scrub_checked, scrub_checked && scrub_corrected, scrub_checked && scrub_uncorrectable}),
        .q({result_valid, result_corrected, result_uncorrectable})
    );

    always_ff @(posedge clk)
        if (scrub_checked) writeback_code <= scrub_code ^ {check_flip, scrub_flip};

    // Flip an event toggle per scrub finding; only the device reset clears them
    tmr_reg #(.WIDTH(2)) event_toggle_reg (
        .clk, .rst(rst_device),
        .d({corrected_toggle ^ (result_valid && result_corrected),
            uncorrectable_toggle ^ (result_valid && result_uncorrectable)}),
        .q({corrected_toggle, uncorrectable_toggle})
    );

    toggle_sync corrected_sync     (.clk(clk_engine), .rst(rst_engine), .toggle(corrected_toggle),     .pulse(scrub_corrected_evt));
    toggle_sync uncorrectable_sync (.clk(clk_engine), .rst(rst_engine), .toggle(uncorrectable_toggle), .pulse(scrub_uncorrectable_evt));

    // Flip a toggle for each list or glyph-load header taken from the link; only the device reset clears it
    tmr_reg #(.WIDTH(1)) header_toggle_reg (
        .clk, .rst(rst_device),
        .d(header_taken_toggle ^ (word_load && (rx_word_tag == TAG_LIST_HDR || rx_word_tag == TAG_GLYPH_HDR))),
        .q(header_taken_toggle)
    );

    // Flip another for each header that leaves the word buffer, which only a granted request can do. The pop
    // is registered first, so that the device-reset flop samples a flop when the sram reset asserts.
    logic header_popped;

    tmr_reg #(.WIDTH(1)) header_pop_reg (.clk, .rst, .d(head_pop && head_full && head_is_header), .q(header_popped));

    tmr_reg #(.WIDTH(1)) header_left_reg (
        .clk, .rst(rst_device), .d(header_left_toggle ^ header_popped), .q(header_left_toggle)
    );

    // Queue read responses, then pass them through a two-entry buffer, so the queue pop depends on registers
    // alone and the crossing FIFO's ready only steps that buffer
    logic        queue_valid, queue_pop, response_push, response_ready;
    logic [71:0] queue_data;

    /* verilator lint_off UNUSEDSIGNAL */
    // The credit counter tracks the fill
    logic [$clog2(QUEUE_DEPTH):0] queue_used;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_queue #(.WIDTH(72), .DEPTH(QUEUE_DEPTH)) response_queue (
        .clk, .rst, .flush(engine_rst_seen),
        .wr_valid(fetch_tag[STAGES-1]), .wr_data(dq_word),
        .rd_valid(queue_valid), .rd_ready(queue_pop), .rd_data(queue_data),
        .used(queue_used)
    );

    logic [1:0]       outgoing_full, outgoing_full_next;
    logic [1:0][71:0] outgoing_code;
    logic             outgoing_write, outgoing_read;

    assign queue_pop     = queue_valid && !(&outgoing_full);
    assign response_push = outgoing_full[outgoing_read] && response_ready;
    assign response_pop  = queue_pop;

    always_comb begin
        outgoing_full_next = outgoing_full;
        if (response_push) outgoing_full_next[outgoing_read] = 1'b0;
        if (queue_pop)     outgoing_full_next[outgoing_write] = 1'b1;
        if (engine_rst_seen) outgoing_full_next = '0;
    end

    tmr_reg #(.WIDTH(4)) outgoing_reg (
        .clk, .rst,
        .d({outgoing_full_next, engine_rst_seen ? 2'b00 : {outgoing_write ^ queue_pop, outgoing_read ^ response_push}}),
        .q({outgoing_full, outgoing_write, outgoing_read})
    );

    always_ff @(posedge clk)
        if (queue_pop) outgoing_code[outgoing_write] <= queue_data;

    fifo_async #(.WIDTH(72), .DEPTH(8)) response_fifo (
        .wr_clk(clk), .wr_rst(rst),
        .wr_valid(outgoing_full[outgoing_read]), .wr_ready(response_ready), .wr_data(outgoing_code[outgoing_read]),
        .rd_clk(clk_engine), .rd_rst(rst_engine),
        .rd_valid(rd_resp_valid), .rd_ready(rd_resp_ready), .rd_data(rd_resp_code)
    );

    // Report an sram reset to the engine and stretch it
    logic       sram_rst_async, sram_rst_synced;
    logic [2:0] stretch, stretch_next;

    reset_sync sram_reset_view (.clk(clk_engine), .rst_in(rst), .rst_out(sram_rst_async));
    tmr_sync   sram_reset_sync (.clk(clk_engine), .d(sram_rst_async), .q(sram_rst_synced));

    assign stretch_next = sram_rst_synced ? 3'd4 : (stretch != '0 ? stretch - 1'b1 : '0);

    tmr_reg #(.WIDTH(3)) stretch_reg (.clk(clk_engine), .rst(rst_engine), .d(stretch_next), .q(stretch));

    assign sram_rst_evt = sram_rst_synced || stretch != '0;

endmodule
