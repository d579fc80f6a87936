// SRAM data pads and clock output

module top_sram_pads (
    inout  wire  [71:0] sram_dq,
    input  logic [71:0] dq_out,
    input  logic [71:0] dq_release,
    output logic [71:0] dq_in,

    input  logic        clk_sram_pin,
    output logic        sram_clk
);

    // Buffer each data bit in its own bidirectional cell. The controller's I/O registers drive I and T and take
    // O with no logic in between, since a LUT here would keep the packer from placing them in the I/O cell.
    for (genvar i = 0; i < 72; i++) begin : bit_pad
        BB data_pad (.I(dq_out[i]), .T(dq_release[i]), .O(dq_in[i]), .B(sram_dq[i]));
    end

    // Forward the shifted clock through an output DDR cell, so it leaves like the registered pins
    ODDRX1F clock_out (.SCLK(clk_sram_pin), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));

endmodule
