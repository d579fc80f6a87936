// Flow probe design
module flow_probe (
  input  logic       sys_refclk,
  input  logic       rx_clk,
  input  logic [1:0] rx_data,
  input  logic       reset_n,
  output logic       tx_data,
  output logic [3:0] status
);

  logic sys_lock, rx_lock;
  logic clk_sram, clk_engine, clk_reg;
  logic rx_pll_clk, rx_eclk, rx_sclk;
  logic rst_sram, rst_engine, rst_reg, rst_link;

  // System PLL, 600 MHz VCO
  (* FREQUENCY_PIN_CLKI = "25" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(6), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(8), .CLKOS_ENABLE("ENABLED"),
    .CLKOS2_DIV(12), .CLKOS2_ENABLE("ENABLED")
  ) u_sys_pll (
    .CLKI(sys_refclk), .CLKFB(clk_sram), .RST(1'b0), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sram), .CLKOS(clk_engine), .CLKOS2(clk_reg), .CLKOS3(), .LOCK(sys_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Link receive PLL and gearing
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(3), .CLKOP_ENABLE("ENABLED")
  ) u_rx_pll (
    .CLKI(rx_clk), .CLKFB(rx_pll_clk), .RST(1'b0), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(rx_pll_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(rx_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  ECLKSYNCB u_rx_eclksync (.ECLKI(rx_pll_clk), .STOP(1'b0), .ECLKO(rx_eclk));
  CLKDIVF #(.DIV("2.0")) u_rx_clkdiv (.CLKI(rx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

  // Resets
  reset_sync u_rst_sram   (.clk(clk_sram),   .rst_in(!reset_n || !sys_lock), .rst_out(rst_sram));
  reset_sync u_rst_engine (.clk(clk_engine), .rst_in(!reset_n || !sys_lock), .rst_out(rst_engine));
  reset_sync u_rst_reg    (.clk(clk_reg),    .rst_in(!reset_n || !sys_lock), .rst_out(rst_reg));
  reset_sync u_rst_link   (.clk(rx_sclk),    .rst_in(!reset_n || !rx_lock),  .rst_out(rst_link));

  // Deserialize two lanes
  logic [7:0] rx_bits;
  logic [7:0] rx_bits_q;
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    IDDRX2F u_iddr (
      .D(rx_data[lane]), .SCLK(rx_sclk), .ECLK(rx_eclk), .RST(rst_link), .ALIGNWD(1'b0),
      .Q0(rx_bits[4*lane]), .Q1(rx_bits[4*lane+1]), .Q2(rx_bits[4*lane+2]), .Q3(rx_bits[4*lane+3])
    );
  end

  always_ff @(posedge rx_sclk) rx_bits_q <= rx_bits;

  // Link-side checksum and activity toggle
  logic [7:0] link_sum;
  logic [5:0] link_count;
  logic link_toggle;
  tmr_reg #(.WIDTH(8)) u_link_sum (.clk(rx_sclk), .rst(rst_link), .d(link_sum ^ rx_bits_q), .q(link_sum));
  tmr_reg #(.WIDTH(6)) u_link_count (.clk(rx_sclk), .rst(rst_link), .d(link_count + 6'd1), .q(link_count));
  tmr_reg #(.WIDTH(1)) u_link_toggle (
    .clk(rx_sclk), .rst(rst_link), .d(link_toggle ^ (link_count == 6'd63)), .q(link_toggle)
  );

  logic link_toggle_reg, link_sum_sram;
  tmr_sync u_link_toggle_sync (.clk(clk_reg), .d(link_toggle), .q(link_toggle_reg));

`ifdef PROBE_RAW_CROSSING
  // Planted fault: a link bit reaches the sram domain without a synchronizer
  always_ff @(posedge clk_sram) link_sum_sram <= link_sum[0];
`else
  tmr_sync u_link_sum_sync (.clk(clk_sram), .d(link_sum[0]), .q(link_sum_sram));
`endif

  // Register the write word twice, because the link pins and the block RAM lie far apart
  logic link_sum_stage, link_sum_word;
  always_ff @(posedge clk_sram) begin
    link_sum_stage <= link_sum_sram;
    link_sum_word  <= link_sum_stage;
  end

  // Block RAM in the sram domain
  logic [8:0] wr_addr, rd_addr, rd_addr_used;
  logic [63:0] ram_data;
  logic ram_valid;
  tmr_reg #(.WIDTH(9)) u_wr_addr (.clk(clk_sram), .rst(rst_sram), .d(wr_addr + 9'd1), .q(wr_addr));
  tmr_reg #(.WIDTH(9)) u_rd_addr (.clk(clk_sram), .rst(rst_sram), .d(rd_addr + 9'd3), .q(rd_addr));

`ifdef PROBE_PLAIN_ADDRESS
  // Planted fault: the read address passes a plain flop
  always_ff @(posedge clk_sram) rd_addr_used <= rd_addr;
`else
  assign rd_addr_used = rd_addr;
`endif

  ram72 #(.DEPTH(512), .AW(9)) u_ram (
    .clk(clk_sram), .rst(rst_sram), .scrub_enable(1'b1),
    .wr_en(1'b1), .wr_addr(wr_addr), .wr_data({{7{wr_addr}}, link_sum_word}),
    .rd_en(1'b1), .rd_addr(rd_addr_used),
    .rd_valid(ram_valid), .rd_data(ram_data), .rd_corrected(), .rd_uncorrectable(),
    .scrub_corrected(), .scrub_uncorrectable()
  );

  // Crossing into the engine domain
  logic fifo_ready, engine_valid;
  logic [15:0] engine_data;
  fifo_async #(.WIDTH(16), .DEPTH(8)) u_fifo (
    .wr_clk(clk_sram), .wr_rst(rst_sram), .wr_valid(ram_valid), .wr_ready(fifo_ready), .wr_data(ram_data[15:0]),
    .rd_clk(clk_engine), .rd_rst(rst_engine), .rd_valid(engine_valid), .rd_ready(1'b1), .rd_data(engine_data)
  );

  // Engine checksum
  logic [15:0] engine_sum;
  logic rst_engine_used;

`ifdef PROBE_PLAIN_RESET
  // Planted fault: the checksum reset passes a plain flop
  always_ff @(posedge clk_engine) rst_engine_used <= rst_engine;
`else
  assign rst_engine_used = rst_engine;
`endif

  tmr_reg #(.WIDTH(16)) u_engine_sum (
    .clk(clk_engine), .rst(rst_engine_used), .d(engine_valid ? engine_sum + engine_data : engine_sum), .q(engine_sum)
  );

  // Heartbeat in the reg domain
  logic [23:0] heartbeat;
  tmr_reg #(.WIDTH(24)) u_heartbeat (.clk(clk_reg), .rst(rst_reg), .d(heartbeat + 24'd1), .q(heartbeat));

  logic engine_bit, fifo_ready_reg;
  tmr_sync u_engine_bit_sync (.clk(clk_reg), .d(^engine_sum), .q(engine_bit));

`ifdef PROBE_MERGED_SYNC
  // Planted fault: three voted chains in one sync_bit sample the same input, so synthesis merges them
  logic [2:0] fifo_ready_chains;
  sync_bit #(.WIDTH(3)) u_fifo_ready_sync (.clk(clk_reg), .d({3{fifo_ready}}), .q(fifo_ready_chains));
  tmr_vote u_fifo_ready_vote (.a(fifo_ready_chains[0]), .b(fifo_ready_chains[1]), .c(fifo_ready_chains[2]),
                              .q(fifo_ready_reg));
`else
  tmr_sync u_fifo_ready_sync (.clk(clk_reg), .d(fifo_ready), .q(fifo_ready_reg));
`endif

  always_ff @(posedge clk_reg) status <= {heartbeat[23], link_toggle_reg, engine_bit, fifo_ready_reg};
  assign tx_data = link_sum[7];

endmodule
