// Triplicated register copy

(* keep_hierarchy *)
module tmr_copy #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET = '0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    (* keep *) logic [WIDTH-1:0] state;
    logic [WIDTH-1:0] upset;

`ifndef SYNTHESIS
    // Flip the bits a testbench sets at the next edge, then clear the mask
    logic [WIDTH-1:0] upset_mask;

    initial upset_mask = '0;

    always @(posedge clk) if (upset_mask != '0) upset_mask <= '0;

    assign upset = upset_mask;
`else
    assign upset = '0;
`endif

    always_ff @(posedge clk or posedge rst)
        if (rst) state <= RESET;
        else     state <= d ^ upset;

    assign q = state;

endmodule
