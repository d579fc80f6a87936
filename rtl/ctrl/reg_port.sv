// Register port

module reg_port (
    // reg domain
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_device,

    input  logic        qspi_sck,
    input  logic        qspi_cs_n,
    input  logic [3:0]  qspi_io_in,
    output logic [3:0]  qspi_io_out,
    output logic [3:0]  qspi_io_oe,

    output logic [4:0]  rst_req,

    // engine domain
    input  logic        clk_engine,
    input  logic        rst_engine,

    output logic        armed,
    output logic [15:0] armed_frame,
    input  logic        copy_req,
    output logic        cw_valid,
    input  logic        cw_ready,
    output logic [7:0]  cw_addr,
    output logic [63:0] cw_data,
    output logic        cw_uncorrectable,
    input  logic        copy_taken,

    input  logic        frame_done_evt,
    input  logic        frame_done_valid,
    input  logic [3:0]  frame_done_cause,
    input  logic [31:0] frame_done_edges,

    input  logic        frame_active,
    input  logic        out_valid,
    input  logic        input_up,
    input  logic        list_waiting,
    input  logic        glyphs_valid,
    input  logic        copying,
    input  logic        uncorrectable_seen,

    output logic        ctr_req,
    output logic [4:0]  ctr_index,
    input  logic        ctr_resp_valid,
    input  logic [31:0] ctr_resp_data,
    output logic        ctr_clear,
    output logic [4:0]  ctr_clear_index,

    output logic [15:0] watchdog_period,
    output logic [15:0] frame_time_limit,

    output logic        shadow_corrected_evt,
    output logic        shadow_uncorrectable_evt
);

    localparam logic [31:0] ID_VALUE = 32'h5356_4731;

    localparam logic [15:0] A_ID           = 16'h0000;
    localparam logic [15:0] A_CONTROL      = 16'h0001;
    localparam logic [15:0] A_FRAME_NUMBER = 16'h0002;
    localparam logic [15:0] A_STATUS       = 16'h0003;
    localparam logic [15:0] A_WATCHDOG     = 16'h0004;
    localparam logic [15:0] A_LIMIT        = 16'h0005;
    localparam logic [15:0] A_RESET        = 16'h0006;
    localparam logic [15:0] A_LAST_EDGES   = 16'h001B;

    localparam logic [15:0] WATCHDOG_RESET = 16'd2000;
    localparam logic [15:0] LIMIT_RESET    = 16'd1400;

    localparam logic [4:0]  CLEAR_SEEN      = 5'd31;
    localparam logic [4:0]  CLEAR_NOTHING   = 5'd30;
    localparam int          COUNTER_TIMEOUT = 19;

    localparam logic [1:0]  R_IDLE    = 2'd0;
    localparam logic [1:0]  R_STYLE   = 2'd1;
    localparam logic [1:0]  R_COUNTER = 2'd2;

    // Watch the other side's reset
    logic engine_rst_async, engine_rst_seen, reg_rst_async, reg_rst_seen;

    reset_sync engine_reset_view (.clk,                 .rst_in(rst_engine), .rst_out(engine_rst_async));
    tmr_sync   engine_reset_sync (.clk,                 .d(engine_rst_async), .q(engine_rst_seen));
    reset_sync reg_reset_view    (.clk(clk_engine),     .rst_in(rst),        .rst_out(reg_rst_async));
    tmr_sync   reg_reset_sync    (.clk(clk_engine),     .d(reg_rst_async),   .q(reg_rst_seen));

    // QSPI target
    logic        write_valid, read_valid, read_done;
    logic [15:0] write_addr, read_addr;
    logic [31:0] write_data, read_data;
    logic [1:0]  read_tag, read_done_tag;

    reg_qspi qspi (
        .clk, .rst,
        .qspi_sck, .qspi_cs_n, .qspi_io_in, .qspi_io_out, .qspi_io_oe,
        .write_valid, .write_addr, .write_data,
        .read_valid, .read_addr, .read_tag,
        .read_done, .read_done_tag, .read_data
    );

    // Host-visible registers
    logic        run, run_gen, withdraw_pending, done, refused, last_valid;
    logic [3:0]  last_cause;
    logic        run_next, run_gen_next, withdraw_pending_next, done_next, refused_next, last_valid_next;
    logic [3:0]  last_cause_next;
    logic [15:0] frame_number, frame_number_next;
    logic [15:0] watchdog, watchdog_next, limit, limit_next;
    logic [31:0] last_edges, last_edges_next;

    tmr_reg #(.WIDTH(10)) control_reg (
        .clk, .rst,
        .d({run_next, run_gen_next, withdraw_pending_next, done_next, refused_next, last_valid_next, last_cause_next}),
        .q({run, run_gen, withdraw_pending, done, refused, last_valid, last_cause})
    );
    tmr_reg #(.WIDTH(16))                         frame_number_reg (.clk, .rst, .d(frame_number_next), .q(frame_number));
    tmr_reg #(.WIDTH(16), .RESET(WATCHDOG_RESET)) watchdog_reg     (.clk, .rst, .d(watchdog_next),     .q(watchdog));
    tmr_reg #(.WIDTH(16), .RESET(LIMIT_RESET))    limit_reg        (.clk, .rst, .d(limit_next),        .q(limit));
    tmr_reg #(.WIDTH(32))                         last_edges_reg   (.clk, .rst, .d(last_edges_next),   .q(last_edges));

    // Engine levels seen from the reg side
    logic withdraw_ack, withdraw_result;
    logic ack_seen, result_seen, ack_before;
    logic frame_active_seen, out_valid_seen, input_up_seen, list_waiting_seen;
    logic glyphs_valid_seen, copying_seen, error_seen;

    reg_level_sync #(.WIDTH(9)) engine_level_view (
        .clk, .rst,
        .d({withdraw_ack, withdraw_result, frame_active, out_valid, input_up, list_waiting,
            glyphs_valid, copying, uncorrectable_seen}),
        .q({ack_seen, result_seen, frame_active_seen, out_valid_seen, input_up_seen, list_waiting_seen,
            glyphs_valid_seen, copying_seen, error_seen})
    );

    tmr_reg #(.WIDTH(1)) ack_before_reg (.clk, .rst, .d(ack_seen), .q(ack_before));

    // Copy events from the engine; an engine reset re-bases the receivers
    logic copy_start_toggle, copy_done_toggle, copy_start, copy_done;

    toggle_sync copy_start_sync (.clk, .rst(rst || engine_rst_async), .toggle(copy_start_toggle), .pulse(copy_start));
    toggle_sync copy_done_sync  (.clk, .rst(rst || engine_rst_async), .toggle(copy_done_toggle),  .pulse(copy_done));

    // Frame done records
    logic        record_valid;
    logic [46:0] record_data;
    logic [4:0]  record_status;

    /* verilator lint_off UNUSEDSIGNAL */
    // A full FIFO cannot occur, since frames end far apart
    logic        record_accepted;
    /* verilator lint_on UNUSEDSIGNAL */

    fifo_async #(.WIDTH(47), .DEPTH(2)) record_fifo (
        .wr_clk(clk_engine), .wr_rst(rst_engine),
        .wr_valid(frame_done_evt), .wr_ready(record_accepted),
        .wr_data({{3{frame_done_valid, frame_done_cause}}, frame_done_edges}),
        .rd_clk(clk), .rd_rst(rst),
        .rd_valid(record_valid), .rd_ready(1'b1), .rd_data(record_data)
    );

    tmr_vote #(.WIDTH(5)) record_vote (
        .a(record_data[36:32]), .b(record_data[41:37]), .c(record_data[46:42]), .q(record_status)
    );

    // Counter requests and answers
    logic        request_push, request_accepted, request_clear;
    logic [4:0]  request_index;
    logic [1:0]  request_tag;
    logic        answer_valid;
    logic [33:0] answer_data;
    logic        engine_request_valid, engine_request_pop;
    logic [23:0] engine_request_copies;
    logic [7:0]  engine_request;
    logic        answer_push;
    logic [33:0] answer_word;

    /* verilator lint_off UNUSEDSIGNAL */
    // Only one read is in flight, so the answer FIFO always has room
    logic        answer_accepted;
    /* verilator lint_on UNUSEDSIGNAL */

    fifo_async #(.WIDTH(24), .DEPTH(4)) request_fifo (
        .wr_clk(clk), .wr_rst(rst),
        .wr_valid(request_push), .wr_ready(request_accepted),
        .wr_data({3{request_clear, request_index, request_tag}}),
        .rd_clk(clk_engine), .rd_rst(rst_engine),
        .rd_valid(engine_request_valid), .rd_ready(engine_request_pop), .rd_data(engine_request_copies)
    );

    fifo_async #(.WIDTH(34), .DEPTH(4)) answer_fifo (
        .wr_clk(clk_engine), .wr_rst(rst_engine),
        .wr_valid(answer_push), .wr_ready(answer_accepted), .wr_data(answer_word),
        .rd_clk(clk), .rd_rst(rst),
        .rd_valid(answer_valid), .rd_ready(1'b1), .rd_data(answer_data)
    );

    // Shadow style table
    logic        shadow_write, shadow_read, shadow_clear, shadow_done, shadow_host_error;
    logic [31:0] shadow_rdata;
    logic        copy_valid, copy_ready;
    logic [7:0]  copy_addr;
    logic [71:0] copy_code;
    logic        scrub_corrected, scrub_uncorrectable;

    reg_shadow shadow (
        .clk, .rst,
        .host_write(shadow_write), .host_read(shadow_read),
        .host_addr(read_valid ? read_addr[8:0] : write_addr[8:0]), .host_wdata(write_data),
        .host_done(shadow_done), .host_rdata(shadow_rdata),
        .host_uncorrectable(shadow_host_error), .clear(shadow_clear),
        .copy_start, .copy_abort(engine_rst_seen),
        .copy_valid, .copy_ready, .copy_addr, .copy_code,
        .scrub_corrected, .scrub_uncorrectable
    );

    // Register writes and the answers from the engine
    logic [4:0] pulse_start;

    function automatic logic is_counter(input logic [15:0] addr);
        return addr >= 16'h0010 && addr <= 16'h001A;
    endfunction

    function automatic logic is_style(input logic [15:0] addr);
        return addr >= 16'h1000 && addr <= 16'h11FF;
    endfunction

    always_comb begin
        logic run_now;

        run_next              = run;
        run_gen_next          = run_gen;
        withdraw_pending_next = withdraw_pending;
        done_next             = done;
        refused_next          = refused;
        last_valid_next       = last_valid;
        last_cause_next       = last_cause;
        frame_number_next     = frame_number;
        watchdog_next         = watchdog;
        limit_next            = limit;
        last_edges_next       = last_edges;
        shadow_write          = 1'b0;
        shadow_clear          = 1'b0;
        pulse_start           = '0;

        // Record the end of a frame
        if (record_valid) begin
            done_next       = 1'b1;
            last_valid_next = record_status[4];
            last_cause_next = record_status[3:0];
            last_edges_next = record_data[31:0];
        end

        // The copy has taken the armed set
        if (copy_done) begin
            run_next  = 1'b0;
            done_next = 1'b0;
            if (withdraw_pending) begin
                withdraw_pending_next = 1'b0;
                refused_next          = 1'b1;
            end
        end

        // Apply the engine's answer to WITHDRAW once the result has settled
        if (withdraw_pending && ack_seen && ack_before) begin
            withdraw_pending_next = 1'b0;
            if (result_seen) run_next     = 1'b0;
            else             refused_next = 1'b1;
        end

        run_now = run_next;

        if (write_valid) begin
            if (write_addr == A_CONTROL) begin
                if (write_data[1] && run_now && !withdraw_pending && !ack_seen) withdraw_pending_next = 1'b1;
                if (write_data[2]) begin
                    if (run_now) begin
                        refused_next = 1'b1;
                    end else begin
                        shadow_clear      = 1'b1;
                        frame_number_next = '0;
                    end
                end
                if (write_data[0] && !run_now) begin
                    run_next     = 1'b1;
                    run_gen_next = !run_gen;
                    done_next    = 1'b0;
                end
            end else if (write_addr == A_FRAME_NUMBER) begin
                if (run_now) refused_next      = 1'b1;
                else         frame_number_next = write_data[15:0];
            end else if (write_addr == A_STATUS) begin
                if (write_data[0]) done_next    = 1'b0;
                if (write_data[2]) refused_next = 1'b0;
            end else if (write_addr == A_WATCHDOG) begin
                watchdog_next = write_data[15:0];
            end else if (write_addr == A_LIMIT) begin
                limit_next = write_data[15:0];
            end else if (write_addr == A_RESET) begin
                pulse_start = write_data[4:0];
            end else if (is_style(write_addr)) begin
                if (run_now) refused_next = 1'b1;
                else         shadow_write = 1'b1;
            end
        end
    end

    // Serve reads
    assign shadow_read = read_valid && is_style(read_addr);

    logic [1:0] read_state, read_state_next;
    logic [1:0] held_tag, held_tag_next, counter_tag, counter_tag_next;
    logic [4:0] wait_count, wait_count_next;
    logic [31:0] status_word;

    tmr_reg #(.WIDTH(11)) read_reg (
        .clk, .rst,
        .d({read_state_next, held_tag_next, counter_tag_next, wait_count_next}),
        .q({read_state, held_tag, counter_tag, wait_count})
    );

    assign status_word = {16'd0, last_cause, 2'd0, error_seen, copying_seen, glyphs_valid_seen, list_waiting_seen,
                          input_up_seen, out_valid_seen, frame_active_seen, refused, last_valid, done};

    always_comb begin
        read_state_next  = read_state;
        held_tag_next    = held_tag;
        counter_tag_next = counter_tag;
        wait_count_next  = wait_count + 1'b1;
        read_done        = 1'b0;
        read_done_tag    = held_tag;
        read_data        = '0;
        request_push     = 1'b0;
        request_clear    = 1'b0;
        request_index    = '0;
        request_tag      = counter_tag + 1'b1;

        // Finish the read in flight
        case (read_state)
            R_STYLE:
                if (shadow_done) begin
                    read_done       = 1'b1;
                    read_data       = shadow_rdata;
                    read_state_next = R_IDLE;
                end
            R_COUNTER:
                if (answer_valid && answer_data[33:32] == counter_tag) begin
                    read_done       = 1'b1;
                    read_data       = answer_data[31:0];
                    read_state_next = R_IDLE;
                end else if (wait_count == 5'(COUNTER_TIMEOUT)) begin
                    read_done       = 1'b1;
                    read_state_next = R_IDLE;
                end
            default: ;
        endcase

        // Start a new read; it replaces one cut short by the host
        if (read_valid) begin
            held_tag_next   = read_tag;
            read_state_next = R_IDLE;
            read_done       = 1'b1;
            read_done_tag   = read_tag;
            read_data       = '0;
            if (read_addr == A_ID)                  read_data = ID_VALUE;
            else if (read_addr == A_CONTROL)        read_data = {31'd0, run};
            else if (read_addr == A_FRAME_NUMBER)   read_data = {16'd0, frame_number};
            else if (read_addr == A_STATUS)         read_data = status_word;
            else if (read_addr == A_WATCHDOG)       read_data = {16'd0, watchdog};
            else if (read_addr == A_LIMIT)          read_data = {16'd0, limit};
            else if (read_addr == A_LAST_EDGES)     read_data = last_edges;
            else if (is_counter(read_addr) && request_accepted) begin
                read_done        = 1'b0;
                request_push     = 1'b1;
                request_index    = read_addr[4:0] - 5'h10;
                counter_tag_next = request_tag;
                wait_count_next  = '0;
                read_state_next  = R_COUNTER;
            end else if (shadow_read) begin
                read_data = shadow_rdata;
                if (!shadow_done) begin
                    read_done       = 1'b0;
                    read_state_next = R_STYLE;
                end
            end
        end

        // Clear a counter or the error flag. Every STATUS write sends a clear, of an index that clears nothing
        // unless bit 9 is set, so that the host's data never decides whether the FIFO is written.
        if (write_valid && (is_counter(write_addr) || write_addr == A_STATUS)) begin
            request_push  = request_accepted;
            request_clear = 1'b1;
            request_index = write_addr[4:0] - 5'h10;
            if (write_addr == A_STATUS) request_index = write_data[9] ? CLEAR_SEEN : CLEAR_NOTHING;
        end
    end

    // Hold each domain reset for 16 reg cycles; only the device reset clears the counter. One counter times
    // all five, since two RESET_CONTROL writes are at least 40 reg cycles apart.
    logic [4:0] pulse_active, pulse_active_next;
    logic [3:0] pulse_count, pulse_count_next;

    always_comb begin
        pulse_active_next = (pulse_count == 4'd15) ? '0 : pulse_active;
        pulse_count_next  = (pulse_active != '0) ? pulse_count + 1'b1 : 4'd0;
        if (pulse_start != '0) begin
            pulse_active_next = pulse_active_next | pulse_start;
            pulse_count_next  = 4'd0;
        end
    end

    tmr_reg #(.WIDTH(9)) pulse_reg (
        .clk, .rst(rst_device), .d({pulse_active_next, pulse_count_next}), .q({pulse_active, pulse_count})
    );

    assign rst_req = pulse_active;

    // Shadow RAM findings for the engine counters
    logic corrected_toggle, uncorrectable_toggle;

    tmr_reg #(.WIDTH(2)) finding_toggle_reg (
        .clk, .rst,
        .d({corrected_toggle ^ scrub_corrected, uncorrectable_toggle ^ (scrub_uncorrectable || shadow_host_error)}),
        .q({corrected_toggle, uncorrectable_toggle})
    );

    toggle_sync corrected_sync (
        .clk(clk_engine), .rst(rst_engine || reg_rst_async), .toggle(corrected_toggle), .pulse(shadow_corrected_evt)
    );
    toggle_sync uncorrectable_sync (
        .clk(clk_engine), .rst(rst_engine || reg_rst_async), .toggle(uncorrectable_toggle), .pulse(shadow_uncorrectable_evt)
    );

    // Style copy stream, carried as codewords
    logic [71:0] cw_code;

    /* verilator lint_off UNUSEDSIGNAL */
    // A word corrected in the crossing needs no action
    logic        cw_corrected;
    logic [7:0]  cw_syndrome;
    /* verilator lint_on UNUSEDSIGNAL */

    fifo_async #(.WIDTH(80), .DEPTH(8)) copy_fifo (
        .wr_clk(clk), .wr_rst(rst),
        .wr_valid(copy_valid), .wr_ready(copy_ready), .wr_data({copy_addr, copy_code}),
        .rd_clk(clk_engine), .rd_rst(rst_engine),
        .rd_valid(cw_valid), .rd_ready(cw_ready), .rd_data({cw_addr, cw_code})
    );

    secded_dec cw_decoder (
        .code(cw_code), .data(cw_data), .corrected(cw_corrected), .uncorrectable(cw_uncorrectable), .syndrome(cw_syndrome)
    );

    // Engine side: filtered view of the reg registers
    logic run_seen, gen_seen, withdraw_seen;

    reg_level_sync #(.WIDTH(51), .RESET({3'b000, 16'd0, WATCHDOG_RESET, LIMIT_RESET})) reg_level_view (
        .clk(clk_engine), .rst(rst_engine),
        .d({run, run_gen, withdraw_pending, frame_number, watchdog, limit}),
        .q({run_seen, gen_seen, withdraw_seen, armed_frame, watchdog_period, frame_time_limit})
    );

    // Engine side: arming, decided here so that a copy request and WITHDRAW meet in one clock domain
    logic consumed_valid, consumed_gen, consumed_match, withdraw_take, withdraw_ok;
    logic consumed_valid_next, consumed_gen_next, withdraw_ack_next, withdraw_result_next;
    logic counter_waiting, counter_waiting_next;
    logic [1:0] engine_tag, engine_tag_next;

    tmr_reg #(.WIDTH(9)) arming_reg (
        .clk(clk_engine), .rst(rst_engine),
        .d({consumed_valid_next, consumed_gen_next, withdraw_ack_next, withdraw_result_next,
            copy_start_toggle ^ copy_req, copy_done_toggle ^ copy_taken, counter_waiting_next, engine_tag_next}),
        .q({consumed_valid, consumed_gen, withdraw_ack, withdraw_result,
            copy_start_toggle, copy_done_toggle, counter_waiting, engine_tag})
    );

    // Stay unarmed for 15 cycles after an engine reset, until the reg side has re-based its event receivers
    logic [3:0] settle;

    tmr_reg #(.WIDTH(4)) settle_reg (
        .clk(clk_engine), .rst(rst_engine), .d(settle + 4'(settle != 4'd15)), .q(settle)
    );

    assign consumed_match = consumed_valid && consumed_gen == gen_seen;
    assign armed          = run_seen && !consumed_match && !reg_rst_seen && settle == 4'd15;
    assign withdraw_take  = withdraw_seen && run_seen && !withdraw_ack && !reg_rst_seen;
    assign withdraw_ok    = withdraw_take && !copy_req && !consumed_match;

    always_comb begin
        consumed_valid_next  = consumed_valid && run_seen && !reg_rst_seen;
        consumed_gen_next    = consumed_gen;
        if (copy_req || withdraw_ok) begin
            consumed_valid_next = 1'b1;
            consumed_gen_next   = gen_seen;
        end
        withdraw_ack_next    = withdraw_seen && (withdraw_ack || withdraw_take);
        withdraw_result_next = withdraw_take ? withdraw_ok : withdraw_result;
    end

    // Engine side: counter reads and clears
    tmr_vote #(.WIDTH(8)) engine_request_vote (
        .a(engine_request_copies[7:0]), .b(engine_request_copies[15:8]), .c(engine_request_copies[23:16]),
        .q(engine_request)
    );

    assign engine_request_pop = engine_request_valid && !counter_waiting;
    assign ctr_req            = engine_request_pop && !engine_request[7];
    assign ctr_index          = engine_request[6:2];
    assign ctr_clear          = engine_request_pop && engine_request[7];
    assign ctr_clear_index    = engine_request[6:2];

    assign counter_waiting_next = ctr_req || (counter_waiting && !ctr_resp_valid);
    assign engine_tag_next      = ctr_req ? engine_request[1:0] : engine_tag;

    assign answer_push = counter_waiting && ctr_resp_valid;
    assign answer_word = {engine_tag, ctr_resp_data};

endmodule
