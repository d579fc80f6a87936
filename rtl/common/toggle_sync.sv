// Toggle to pulse synchronizer

module toggle_sync (
    input  logic clk,
    input  logic rst,
    input  logic toggle,
    output logic pulse
);

    // Synchronize three chains so that an upset in one is voted out
    logic [2:0] synced;
    logic       voted, last, armed;

    sync_copy copy0 (.clk, .rst(1'b0), .d(toggle), .sync_async_reg(synced[0]));
    sync_copy copy1 (.clk, .rst(1'b0), .d(toggle), .sync_async_reg(synced[1]));
    sync_copy copy2 (.clk, .rst(1'b0), .d(toggle), .sync_async_reg(synced[2]));

    tmr_vote #(.WIDTH(1)) vote (.a(synced[0]), .b(synced[1]), .c(synced[2]), .q(voted));

    tmr_reg #(.WIDTH(2)) history (.clk, .rst, .d({voted, 1'b1}), .q({last, armed}));

    // Ignore the first cycle after reset because the old level is unknown
    assign pulse = armed && (voted != last);

endmodule
