// Behavioural model of the ECP5 bidirectional buffer, simulation only

module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);

    // Drive the pad while T is low
    assign B = T ? 1'bz : I;
    assign O = B;

endmodule
