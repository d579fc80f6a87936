// Event counters in a SECDED RAM

module frame_counters #(
    parameter int               COUNT = 11,
    parameter logic [COUNT-1:0] WIDE  = '0
) (
    input  logic                  clk,
    input  logic                  rst,

    input  logic [COUNT-1:0][7:0] increment,

    input  logic                  read,
    input  logic [4:0]            read_index,
    output logic                  read_valid,
    output logic [31:0]           read_data,

    input  logic                  clear,
    input  logic [4:0]            clear_index,

    output logic [1:0]            ram_corrected,
    output logic [1:0]            ram_uncorrectable
);

    localparam int IW = $clog2(COUNT);

    localparam logic [1:0] ZERO  = 2'd0;
    localparam logic [1:0] IDLE  = 2'd1;
    localparam logic [1:0] WAIT  = 2'd2;
    localparam logic [1:0] WRITE = 2'd3;

    // Operation state; the reset starts a walk that writes every word to zero
    logic [1:0]    state, state_next;
    logic [IW-1:0] op_index, op_index_next, scan, scan_next;
    logic          op_read, op_read_next;
    logic          read_due, read_due_next;
    logic [IW-1:0] read_slot, read_slot_next;
    logic [7:0]    op_amount, op_amount_next;

    tmr_reg #(.WIDTH(2 + 3 * IW + 10)) op_reg (
        .clk, .rst,
        .d({state_next, op_index_next, scan_next, op_read_next, read_due_next, read_slot_next, op_amount_next}),
        .q({state, op_index, scan, op_read, read_due, read_slot, op_amount})
    );

    // Clears still to be written, one flag per counter
    logic [COUNT-1:0] clear_due, clear_due_next;
    logic             clearing;
    logic [IW-1:0]    clear_slot;

    tmr_reg #(.WIDTH(COUNT)) clear_reg (.clk, .rst, .d(clear_due_next), .q(clear_due));

    always_comb begin
        clear_slot = '0;
        for (int i = COUNT - 1; i >= 0; i--)
            if (clear_due[i]) clear_slot = IW'(i);
    end

    assign clearing = clear_due != '0;

    // Counter RAM ports
    logic        wr_en, rd_en, rd_ready, rd_valid;
    logic [3:0]  wr_addr;
    logic [63:0] wr_data;
    logic [31:0] sum;

    /* verilator lint_off UNUSEDSIGNAL */
    // A counter takes the low half of its word
    logic [63:0] rd_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Update every counter in turn, a host read first, whether or not it has events
    logic [IW-1:0] pick;
    logic          issue;

    assign pick  = read_due ? read_slot : scan;
    assign issue = state == IDLE && !clearing && rd_ready;

    // Hand a counter's events to its update a clock after the read is issued; the read data comes later
    logic [COUNT-1:0] taken, taken_next;

    always_comb
        for (int i = 0; i < COUNT; i++) taken_next[i] = issue && pick == IW'(i);

    tmr_reg #(.WIDTH(COUNT)) taken_reg (.clk, .rst, .d(taken_next), .q(taken));

    // Hold the events not yet in the RAM in a small voted accumulator per counter. The wide ones take the
    // error sums and saturate; the others see at most one event a clock, and fewer than 16 between updates.
    logic [COUNT-1:0][7:0] pending;

    for (genvar i = 0; i < COUNT; i++) begin : hold
        localparam int W = WIDE[i] ? 8 : 4;

        logic [W-1:0] count, count_next;
        logic [W:0]   total;

        always_comb begin
            total      = (W + 1)'(taken[i] ? '0 : count) + (W + 1)'(increment[i]);
            count_next = (WIDE[i] && total[W]) ? '1 : W'(total);
            if (clear && clear_index == 5'(i)) count_next = '0;
        end

        tmr_reg #(.WIDTH(W)) count_reg (.clk, .rst, .d(count_next), .q(count));

        assign pending[i] = 8'(count);
    end

    ram72 #(.DEPTH(16), .AW(4)) words (
        .clk, .rst, .scrub_enable(1'b1),
        .wr_en, .wr_addr, .wr_data,
        .rd_en, .rd_bank(1'b0), .rd_addr(4'(pick)), .rd_ready, .rd_valid, .rd_data,
        .rd_corrected(ram_corrected[0]), .rd_uncorrectable(ram_uncorrectable[0]),
        .scrub_corrected(ram_corrected[1]), .scrub_uncorrectable(ram_uncorrectable[1])
    );

    always_comb begin
        state_next      = state;
        op_index_next   = op_index;
        op_amount_next  = op_amount;
        op_read_next    = op_read;
        scan_next       = scan;
        read_due_next   = read_due;
        read_slot_next  = read_slot;
        clear_due_next  = clear_due;
        rd_en           = 1'b0;
        wr_en           = 1'b0;
        wr_addr         = (state == ZERO) ? 4'(scan) : 4'(op_index);
        wr_data         = {32'd0, (state == ZERO) ? 32'd0 : sum};

        // Remember host requests; the reg side waits for the answer to a read before it sends the next one
        if (read && read_index < 5'(COUNT)) begin
            read_due_next  = 1'b1;
            read_slot_next = IW'(read_index);
        end

        case (state)
            ZERO: begin
                wr_en     = 1'b1;
                scan_next = (scan == IW'(COUNT - 1)) ? '0 : scan + 1'b1;
                if (scan == IW'(COUNT - 1)) state_next = IDLE;
            end

            // A clear writes zero once the update in flight has written its sum
            IDLE:
                if (clearing) begin
                    op_index_next              = clear_slot;
                    op_read_next               = 1'b0;
                    state_next                 = WRITE;
                    clear_due_next[clear_slot] = 1'b0;
                end else if (issue) begin
                    rd_en          = 1'b1;
                    op_index_next  = pick;
                    op_read_next   = read_due;
                    state_next     = WAIT;
                    if (read_due) read_due_next = read && read_index < 5'(COUNT);
                    else          scan_next     = (scan == IW'(COUNT - 1)) ? '0 : scan + 1'b1;
                end

            WAIT: begin
                if (|taken) op_amount_next = pending[op_index];
                if (rd_valid) state_next = WRITE;
            end

            default: begin
                wr_en      = 1'b1;
                state_next = IDLE;
            end
        endcase

        if (clear && clear_index < 5'(COUNT)) clear_due_next[clear_index[IW-1:0]] = 1'b1;
    end

    // Add the events to the word that comes back, or write zero for a clear. The sum waits a clock in plain
    // flops, like the RAM's own read data.
    always_ff @(posedge clk)
        if (state == IDLE)  sum <= '0;
        else if (rd_valid)  sum <= rd_data[31:0] + 32'(op_amount);

    // Answer a host read with the sum as it is written
    assign read_valid = state == WRITE && op_read;
    assign read_data  = sum;

endmodule
