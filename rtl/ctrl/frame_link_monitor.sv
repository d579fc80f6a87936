// Input link loss monitor

module frame_link_monitor #(
    parameter int ALIVE_TIMEOUT = 256
) (
    input  logic clk,
    input  logic rst,

    input  logic rx_pll_locked,
    input  logic rx_aligned,
    input  logic rx_alive_toggle,

    output logic input_up,
    output logic loss
);

    localparam int CW = $clog2(ALIVE_TIMEOUT + 1);

    // Synchronize three copies of each level and vote
    logic locked, aligned;

    tmr_sync locked_sync  (.clk, .d(rx_pll_locked), .q(locked));
    tmr_sync aligned_sync (.clk, .d(rx_aligned),    .q(aligned));

    // Time the alive toggle
    logic          alive_pulse;
    logic [CW-1:0] quiet, quiet_next;
    logic          up_next;

    toggle_sync alive_sync (.clk, .rst, .toggle(rx_alive_toggle), .pulse(alive_pulse));

    always_comb begin
        if (alive_pulse)                         quiet_next = '0;
        else if (quiet != CW'(ALIVE_TIMEOUT))    quiet_next = quiet + 1'b1;
        else                                     quiet_next = quiet;
    end

    // Start as silent, so the link is up only after the first toggle
    tmr_reg #(.WIDTH(CW), .RESET(CW'(ALIVE_TIMEOUT))) quiet_reg (.clk, .rst, .d(quiet_next), .q(quiet));

    assign up_next = locked && aligned && quiet != CW'(ALIVE_TIMEOUT);

    // Report a loss in the cycle after input_up falls
    tmr_reg #(.WIDTH(2)) up_reg (.clk, .rst, .d({up_next, input_up && !up_next}), .q({input_up, loss}));

endmodule
