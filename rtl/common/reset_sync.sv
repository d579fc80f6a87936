// Triplicated reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_in,
    output logic rst_out
);

    // Assert at once, release on the second edge after rst_in falls
    logic [2:0] held;

    sync_copy #(.RESET(1'b1)) copy0 (.clk, .rst(rst_in), .d(1'b0), .sync_async_reg(held[0]));
    sync_copy #(.RESET(1'b1)) copy1 (.clk, .rst(rst_in), .d(1'b0), .sync_async_reg(held[1]));
    sync_copy #(.RESET(1'b1)) copy2 (.clk, .rst(rst_in), .d(1'b0), .sync_async_reg(held[2]));

    // Vote the three chains, so an upset in one neither resets the domain nor releases it
    tmr_vote #(.WIDTH(1)) vote (.a(held[0]), .b(held[1]), .c(held[2]), .q(rst_out));

endmodule
