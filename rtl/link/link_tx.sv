// Output link

module link_tx #(
    parameter int FIFO_DEPTH = 8
) (
    input  logic        rst_in,
    input  logic        rst_device_in,
    input  logic        tx_refclk,
    output logic        tx_clk,
    output logic [7:0]  tx_data,

    input  logic        engine_clk,
    input  logic        engine_rst,
    input  logic        record_valid,
    output logic        record_ready,
    input  logic [1:0]  record_tag,
    input  logic [71:0] record_code0,
    input  logic [71:0] record_code1,
    input  logic        out_valid,
    input  logic        frame_active,
    input  logic        input_up,

    output logic        tx_down,
    output logic        buffer_corrected_toggle,
    output logic        buffer_uncorrectable_toggle
);

    // Make the 200 MHz edge clock and a copy a quarter period later for the forwarded clock
    logic pll_clkop, pll_clkos, pll_locked, edge_clk, clock_edge_clk, clk, clock_lane_clk;

    // Leave the unused PLL outputs open
    /* verilator lint_off PINCONNECTEMPTY */
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "200" *)
    (* FREQUENCY_PIN_CLKOS = "200" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(8), .CLKOP_DIV(3), .CLKOS_DIV(3),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_CPHASE(1), .CLKOS_FPHASE(6),
        .FEEDBK_PATH("CLKOP")
    ) pll (
        .CLKI(tx_refclk), .CLKFB(pll_clkop),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_clkop), .CLKOS(pll_clkos), .CLKOS2(), .CLKOS3(),
        .LOCK(pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    ECLKSYNCB edge_sync       (.ECLKI(pll_clkop), .STOP(1'b0), .ECLKO(edge_clk));
    ECLKSYNCB clock_edge_sync (.ECLKI(pll_clkos), .STOP(1'b0), .ECLKO(clock_edge_clk));

    // Divide each edge clock by two for its own gearing
    CLKDIVF #(.DIV("2.0")) divider       (.CLKI(edge_clk),       .RST(!pll_locked), .ALIGNWD(1'b0), .CDIVX(clk));
    CLKDIVF #(.DIV("2.0")) clock_divider (.CLKI(clock_edge_clk), .RST(!pll_locked), .ALIGNWD(1'b0), .CDIVX(clock_lane_clk));

    // Hold the domain in reset while the PLL is unlocked; the serializer is reset only then, so the lanes keep
    // sending idle columns through a reset of the rest of the domain and the far end stays aligned. The buffer
    // event toggles see only the device reset.
    logic rst, serial_rst, rst_device;

    reset_sync domain_reset (.clk, .rst_in(rst_in || !pll_locked), .rst_out(rst));
    reset_sync serial_reset (.clk, .rst_in(!pll_locked),           .rst_out(serial_rst));
    reset_sync device_reset (.clk, .rst_in(rst_device_in),         .rst_out(rst_device));

    assign tx_down = rst;

    // Forwarded clock: a one-zero pattern on the late edge clock puts its edges in the middle of each bit
    ODDRX2F clock_gearing (
        .SCLK(clock_lane_clk), .ECLK(clock_edge_clk), .RST(1'b0),
        .D3(1'b0), .D2(1'b1), .D1(1'b0), .D0(1'b1), .Q(tx_clk)
    );

    // Pack, schedule and encode the columns
    logic [31:0] lane_bits;

    link_tx_core #(.FIFO_DEPTH(FIFO_DEPTH)) core (
        .clk, .rst, .serial_rst, .rst_device, .lane_bits,
        .engine_clk, .engine_rst, .record_valid, .record_ready, .record_tag, .record_code0, .record_code1,
        .out_valid, .frame_active, .input_up, .buffer_corrected_toggle, .buffer_uncorrectable_toggle
    );

    // Serialize each lane
    for (genvar i = 0; i < 8; i++) begin : lane
        ODDRX2F gearing (
            .SCLK(clk), .ECLK(edge_clk), .RST(serial_rst),
            .D3(lane_bits[4*i + 3]), .D2(lane_bits[4*i + 2]), .D1(lane_bits[4*i + 1]), .D0(lane_bits[4*i]),
            .Q(tx_data[i])
        );
    end

endmodule
