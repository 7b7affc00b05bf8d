// Reset synchronisers
module afbin_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic rst,         // core reset, synchronous, active high
  output logic rst_cross,   // either reset, in clk
  output logic prst,        // APB reset, in pclk
  output logic prst_cross   // either reset, in pclk
);

  logic core_in_clk_n;
  logic apb_in_clk_n;
  logic apb_in_pclk_n;
  logic core_in_pclk_n;

  // each pin reset into each clock
  afbin_sync u_sync_core_clk (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (core_in_clk_n)
  );

  afbin_sync u_sync_apb_clk (
    .clk (clk),
    .rst (1'b0),
    .d   (presetn),
    .q   (apb_in_clk_n)
  );

  afbin_sync u_sync_apb_pclk (
    .clk (pclk),
    .rst (1'b0),
    .d   (presetn),
    .q   (apb_in_pclk_n)
  );

  afbin_sync u_sync_core_pclk (
    .clk (pclk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (core_in_pclk_n)
  );

  // crossing state clears on either reset
  assign rst = ~core_in_clk_n;
  assign rst_cross = ~core_in_clk_n | ~apb_in_clk_n;
  assign prst = ~apb_in_pclk_n;
  assign prst_cross = ~apb_in_pclk_n | ~core_in_pclk_n;

endmodule
