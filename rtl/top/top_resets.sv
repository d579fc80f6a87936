// Domain resets

module top_resets (
    input  logic       reset_n,
    input  logic       sys_locked,
    input  logic [4:0] rst_req,

    input  logic       clk_sram,
    input  logic       clk_engine,
    input  logic       clk_reg,

    output logic       rst_device_in,
    output logic       rst_link_rx_in,
    output logic       rst_link_tx_in,
    output logic       rst_sram,
    output logic       rst_engine,
    output logic       rst_reg,
    output logic       rst_sram_device,
    output logic       rst_engine_device,
    output logic       rst_engine_lock,
    output logic       rst_reg_device
);

    // Hold each domain while the device reset, its PLL lock or its RESET_CONTROL request says so
    logic device;

    assign device = !reset_n;

    // The links synchronize their own resets and add their own PLL lock, and take the device reset alone for
    // their event toggles
    assign rst_device_in  = device;
    assign rst_link_rx_in = device || rst_req[0];
    assign rst_link_tx_in = device || rst_req[1];

    reset_sync sram_reset    (.clk(clk_sram),    .rst_in(device || !sys_locked || rst_req[2]), .rst_out(rst_sram));
    reset_sync engine_reset  (.clk(clk_engine),  .rst_in(device || !sys_locked || rst_req[3]), .rst_out(rst_engine));
    reset_sync reg_reset     (.clk(clk_reg),     .rst_in(device || !sys_locked || rst_req[4]), .rst_out(rst_reg));

    // The SRAM fill flag, the header counts and the reg-domain reset pulse counter see only the device reset
    reset_sync sram_device_reset   (.clk(clk_sram),   .rst_in(device), .rst_out(rst_sram_device));
    reset_sync engine_device_reset (.clk(clk_engine), .rst_in(device), .rst_out(rst_engine_device));
    reset_sync reg_device_reset    (.clk(clk_reg),    .rst_in(device), .rst_out(rst_reg_device));

    // The engine's input link monitor sees the device reset and the system PLL lock, not the engine reset
    reset_sync engine_lock_reset (.clk(clk_engine), .rst_in(device || !sys_locked), .rst_out(rst_engine_lock));

endmodule
