// Input link

module link_rx #(
    parameter int FIFO_DEPTH = 16
) (
    input  logic        rst_in,
    input  logic        rst_device_in,
    input  logic        rx_clk,
    input  logic [7:0]  rx_data,

    input  logic        sram_clk,
    input  logic        sram_rst,
    output logic        word_valid,
    input  logic        word_ready,
    output logic [2:0]  word_tag,
    output logic [71:0] word_code,

    output logic        pll_locked,
    output logic        lanes_aligned,
    output logic        link_up,
    output logic        alive_toggle,
    output logic        crc_error_toggle,
    output logic        sequence_gap_toggle,
    output logic        refused_toggle,
    output logic        header_toggle,
    output logic        rst_out
);

    // Recover the 200 MHz edge clock from the forwarded clock, with no phase shift
    logic pll_clkop, edge_clk, clk;

    // Leave the unused PLL outputs open
    /* verilator lint_off PINCONNECTEMPTY */
    (* FREQUENCY_PIN_CLKI = "200" *)
    (* FREQUENCY_PIN_CLKOP = "200" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(3),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .FEEDBK_PATH("CLKOP")
    ) pll (
        .CLKI(rx_clk), .CLKFB(pll_clkop),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_clkop), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    ECLKSYNCB edge_sync (.ECLKI(pll_clkop), .STOP(1'b0), .ECLKO(edge_clk));

    // Divide by two for the 100 MHz link_rx clock
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clk), .RST(!pll_locked), .ALIGNWD(1'b0), .CDIVX(clk));

    // Hold the domain in reset while the PLL is unlocked. The event toggles see only the device reset, which
    // asserts without a clock.
    logic rst, rst_device;

    reset_sync domain_reset (.clk, .rst_in(rst_in || !pll_locked), .rst_out(rst));
    reset_sync device_reset (.clk, .rst_in(rst_device_in),         .rst_out(rst_device));

    assign rst_out = rst;

    // Gear each lane down to four bits a cycle
    logic [31:0] lane_bits;

    for (genvar i = 0; i < 8; i++) begin : lane
        IDDRX2F gearing (
            .D(rx_data[i]), .SCLK(clk), .ECLK(edge_clk), .RST(rst), .ALIGNWD(1'b0),
            .Q3(lane_bits[4*i + 3]), .Q2(lane_bits[4*i + 2]), .Q1(lane_bits[4*i + 1]), .Q0(lane_bits[4*i])
        );
    end

    // Decode, deskew, parse and cross into the sram domain
    link_rx_core #(.FIFO_DEPTH(FIFO_DEPTH)) core (
        .clk, .rst, .rst_device, .lane_bits, .pll_locked,
        .sram_clk, .sram_rst, .word_valid, .word_ready, .word_tag, .word_code,
        .lanes_aligned, .link_up, .alive_toggle, .crc_error_toggle, .sequence_gap_toggle, .refused_toggle,
        .header_toggle
    );

endmodule
