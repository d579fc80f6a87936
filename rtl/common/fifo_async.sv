// Dual-clock FIFO with triplicated Gray pointers

module fifo_async #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 8
) (
    input  logic             wr_clk,
    input  logic             wr_rst,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,

    input  logic             rd_clk,
    input  logic             rd_rst,
    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data
);

    localparam int AW = $clog2(DEPTH);

    function automatic logic [AW:0] to_gray(input logic [AW:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [AW:0] to_binary(input logic [AW:0] gray);
        logic [AW:0] binary;
        binary[AW] = gray[AW];
        for (int i = AW - 1; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
        return binary;
    endfunction

    // Reset both sides when either side is reset. Each side takes the other side's reset through a
    // synchronizer, so that its handshake changes only at its own clock edges unless its own reset asserts.
    logic wr_own_rst, rd_own_rst, rd_rst_seen, wr_rst_seen, wr_side_rst, rd_side_rst;

    reset_sync wr_side_reset (.clk(wr_clk), .rst_in(wr_rst), .rst_out(wr_own_rst));
    reset_sync rd_side_reset (.clk(rd_clk), .rst_in(rd_rst), .rst_out(rd_own_rst));

    tmr_sync #(.RESET(1'b1)) rd_reset_view (.clk(wr_clk), .d(rd_rst), .q(rd_rst_seen));
    tmr_sync #(.RESET(1'b1)) wr_reset_view (.clk(rd_clk), .d(wr_rst), .q(wr_rst_seen));

    assign wr_side_rst = wr_own_rst || rd_rst_seen;
    assign rd_side_rst = rd_own_rst || wr_rst_seen;

    // Write pointer, three copies
    logic [AW:0] wr_gray_next, wr_gray0, wr_gray1, wr_gray2, wr_gray, wr_binary;

    if (1) begin : wr_pointer
        tmr_copy #(.WIDTH(AW + 1)) copy0 (.clk(wr_clk), .rst(wr_side_rst), .d(wr_gray_next), .q(wr_gray0));
        tmr_copy #(.WIDTH(AW + 1)) copy1 (.clk(wr_clk), .rst(wr_side_rst), .d(wr_gray_next), .q(wr_gray1));
        tmr_copy #(.WIDTH(AW + 1)) copy2 (.clk(wr_clk), .rst(wr_side_rst), .d(wr_gray_next), .q(wr_gray2));
    end
    tmr_vote #(.WIDTH(AW + 1)) wr_vote  (.a(wr_gray0), .b(wr_gray1), .c(wr_gray2), .q(wr_gray));

    // Read pointer, three copies; it counts the words moved into the output register
    logic [AW:0] rd_gray_next, rd_gray0, rd_gray1, rd_gray2, rd_gray, rd_binary;

    if (1) begin : rd_pointer
        tmr_copy #(.WIDTH(AW + 1)) copy0 (.clk(rd_clk), .rst(rd_side_rst), .d(rd_gray_next), .q(rd_gray0));
        tmr_copy #(.WIDTH(AW + 1)) copy1 (.clk(rd_clk), .rst(rd_side_rst), .d(rd_gray_next), .q(rd_gray1));
        tmr_copy #(.WIDTH(AW + 1)) copy2 (.clk(rd_clk), .rst(rd_side_rst), .d(rd_gray_next), .q(rd_gray2));
    end
    tmr_vote #(.WIDTH(AW + 1)) rd_vote  (.a(rd_gray0), .b(rd_gray1), .c(rd_gray2), .q(rd_gray));

    // Synchronize each copy on its own and vote after
    logic [AW:0] rd_seen0, rd_seen1, rd_seen2, rd_seen;
    logic [AW:0] wr_seen0, wr_seen1, wr_seen2, wr_seen;

    if (1) begin : rd_sync
        sync_copy #(.WIDTH(AW + 1)) copy0 (.clk(wr_clk), .rst(1'b0), .d(rd_gray0), .sync_async_reg(rd_seen0));
        sync_copy #(.WIDTH(AW + 1)) copy1 (.clk(wr_clk), .rst(1'b0), .d(rd_gray1), .sync_async_reg(rd_seen1));
        sync_copy #(.WIDTH(AW + 1)) copy2 (.clk(wr_clk), .rst(1'b0), .d(rd_gray2), .sync_async_reg(rd_seen2));
    end
    tmr_vote #(.WIDTH(AW + 1)) rd_seen_vote (.a(rd_seen0), .b(rd_seen1), .c(rd_seen2), .q(rd_seen));

    // Give the write pointer a third stage, so that the read side sees a write-side reset no later than the
    // cleared pointer and never reads the stale words that the cleared pointer would point past
    logic [AW:0] wr_early0, wr_early1, wr_early2;

    if (1) begin : wr_sync
        sync_copy #(.WIDTH(AW + 1)) copy0 (.clk(rd_clk), .rst(1'b0), .d(wr_gray0), .sync_async_reg(wr_early0));
        sync_copy #(.WIDTH(AW + 1)) copy1 (.clk(rd_clk), .rst(1'b0), .d(wr_gray1), .sync_async_reg(wr_early1));
        sync_copy #(.WIDTH(AW + 1)) copy2 (.clk(rd_clk), .rst(1'b0), .d(wr_gray2), .sync_async_reg(wr_early2));
    end

    if (1) begin : wr_late
        tmr_copy #(.WIDTH(AW + 1)) copy0 (.clk(rd_clk), .rst(1'b0), .d(wr_early0), .q(wr_seen0));
        tmr_copy #(.WIDTH(AW + 1)) copy1 (.clk(rd_clk), .rst(1'b0), .d(wr_early1), .q(wr_seen1));
        tmr_copy #(.WIDTH(AW + 1)) copy2 (.clk(rd_clk), .rst(1'b0), .d(wr_early2), .q(wr_seen2));
    end
    tmr_vote #(.WIDTH(AW + 1)) wr_seen_vote (.a(wr_seen0), .b(wr_seen1), .c(wr_seen2), .q(wr_seen));

    // Storage in distributed RAM, written on the write clock and read without a clock
    (* ram_style = "distributed" *) logic [WIDTH-1:0] storage [DEPTH];

    // Write side
    logic [AW:0] rd_seen_binary;
    logic        full, push;

    assign wr_binary      = to_binary(wr_gray);
    assign rd_seen_binary = to_binary(rd_seen);
    assign full           = (wr_binary ^ rd_seen_binary) == {1'b1, {AW{1'b0}}};
    assign wr_ready       = !wr_side_rst && !full;
    assign push           = wr_valid && wr_ready;
    assign wr_gray_next   = push ? to_gray(wr_binary + 1'b1) : wr_gray;

    always_ff @(posedge wr_clk)
        if (push) storage[wr_binary[AW-1:0]] <= wr_data;

    // Read side: move the oldest word into the output register whenever that register is free or being taken.
    // The storage read goes straight into the register, so nothing decodes a word the write clock launched.
    logic stored, load, held, held_next;

    tmr_reg #(.WIDTH(1)) held_reg (.clk(rd_clk), .rst(rd_side_rst), .d(held_next), .q(held));

    assign rd_binary    = to_binary(rd_gray);
    assign stored       = rd_gray != wr_seen;
    assign load         = !rd_side_rst && stored && (!held || rd_ready);
    assign held_next    = load || (held && !rd_ready);
    assign rd_gray_next = load ? to_gray(rd_binary + 1'b1) : rd_gray;
    assign rd_valid     = held;

    always_ff @(posedge rd_clk)
        if (load) rd_data <= storage[rd_binary[AW-1:0]];

endmodule
