// Triplicated level synchronizer with voter

module tmr_sync #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET = '0
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] q0, q1, q2;

    sync_copy #(.WIDTH(WIDTH), .RESET(RESET)) copy0 (.clk, .rst(1'b0), .d, .sync_async_reg(q0));
    sync_copy #(.WIDTH(WIDTH), .RESET(RESET)) copy1 (.clk, .rst(1'b0), .d, .sync_async_reg(q1));
    sync_copy #(.WIDTH(WIDTH), .RESET(RESET)) copy2 (.clk, .rst(1'b0), .d, .sync_async_reg(q2));

    tmr_vote #(.WIDTH(WIDTH)) vote (.a(q0), .b(q1), .c(q2), .q);

endmodule
