// ECP5 I/O registers and buffer for read_slang

(* blackbox *)
module OFS1P3DX(CD, D, SP, SCLK, Q);
    parameter GSR = "ENABLED";
    input CD;
    input D;
    input SP;
    input SCLK;
    output Q;
endmodule

(* blackbox *)
module OFS1P3BX(PD, D, SP, SCLK, Q);
    parameter GSR = "ENABLED";
    input PD;
    input D;
    input SP;
    input SCLK;
    output Q;
endmodule

(* blackbox *)
module IFS1P3DX(CD, D, SP, SCLK, Q);
    parameter GSR = "ENABLED";
    input CD;
    input D;
    input SP;
    input SCLK;
    output Q;
endmodule

(* blackbox *)
module BB(I, T, O, B);
    input I;
    input T;
    output O;
    (* iopad_external_pin *)
    inout B;
endmodule
