// Synchronizer chain copy

(* keep_hierarchy *)
module sync_copy #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET = '0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] sync_async_reg
);

    // Name the output after the second stage, because a flop takes the shortest name on its net and the
    // crossing check finds synchronizer flops by name. Start at the reset value, as the device does after
    // configuration, so that four-state simulation never misses a reset that is already high at time zero.
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true", keep *) logic [WIDTH-1:0] meta_async_reg = RESET;
    (* async_reg = "true", keep *) logic [WIDTH-1:0] second = RESET;
    /* verilator lint_on PROCASSINIT */
    logic [2*WIDTH-1:0] upset;

`ifndef SYNTHESIS
    // Flip the bits a testbench sets at the next edge, then clear the mask
    logic [2*WIDTH-1:0] upset_mask;

    initial upset_mask = '0;

    always @(posedge clk) if (upset_mask != '0) upset_mask <= '0;

    assign upset = upset_mask;
`else
    assign upset = '0;
`endif

    // Assert at once, release through both stages. The input may be another domain's reset, which is sampled
    // here as a level on purpose.
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            meta_async_reg <= RESET;
            second         <= RESET;
        end else begin
            meta_async_reg <= d ^ upset[WIDTH-1:0];
            second         <= meta_async_reg ^ upset[2*WIDTH-1:WIDTH];
        end

    /* verilator lint_on SYNCASYNCNET */

    assign sync_async_reg = second;

endmodule
