// Behavioural model of the ECP5 output register with clock enable and asynchronous preset, simulation only

module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire PD,
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    output reg  Q = 1'b1
);

    always @(posedge SCLK or posedge PD)
        if (PD)      Q <= 1'b1;
        else if (SP) Q <= D;

endmodule
