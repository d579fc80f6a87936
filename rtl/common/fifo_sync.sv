// Single-clock FIFO with triplicated pointers

module fifo_sync #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 8
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,

    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data
);

    localparam int AW = $clog2(DEPTH);

    // Pointers carry one wrap bit above the index. The full and empty flags are registered and stepped from
    // the pointer distance, so the compares stay out of the push and pop paths.
    logic [AW:0] wr_pointer, wr_pointer_next, rd_pointer, rd_pointer_next, used;
    logic        full, empty, full_next, empty_next, push, pop;

    tmr_reg #(.WIDTH(AW + 1)) wr_pointer_reg (.clk, .rst, .d(wr_pointer_next), .q(wr_pointer));
    tmr_reg #(.WIDTH(AW + 1)) rd_pointer_reg (.clk, .rst, .d(rd_pointer_next), .q(rd_pointer));
    tmr_reg #(.WIDTH(2), .RESET(2'b01)) flag_reg (.clk, .rst, .d({full_next, empty_next}), .q({full, empty}));

    assign used       = wr_pointer - rd_pointer;
    assign full_next  = full ? !pop : push && !pop && used == (AW + 1)'(DEPTH - 1);
    assign empty_next = empty ? !push : pop && !push && used == (AW + 1)'(1);

    assign wr_ready = !rst && !full;
    assign rd_valid = !rst && !empty;
    assign push     = wr_valid && wr_ready;
    assign pop      = rd_valid && rd_ready;

    assign wr_pointer_next = wr_pointer + (AW + 1)'(push);
    assign rd_pointer_next = rd_pointer + (AW + 1)'(pop);

    // Storage
    logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge clk)
        if (push) storage[wr_pointer[AW-1:0]] <= wr_data;

    assign rd_data = storage[rd_pointer[AW-1:0]];

endmodule
