// Level crossing with a stability filter

module reg_level_sync #(
    parameter int               WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET = '0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] synced, previous;

    tmr_sync #(.WIDTH(WIDTH), .RESET(RESET)) chain (.clk, .d, .q(synced));

    always_ff @(posedge clk) previous <= synced;

    // Take a value only when two samples agree, which drops a torn sample and an upset in the chain
    tmr_reg #(.WIDTH(WIDTH), .RESET(RESET)) view (
        .clk, .rst, .d(synced == previous ? synced : q), .q
    );

endmodule
