// SRAM clock gate
module afbin_icg_ram (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // A macro clock pin is about 25 fF. ICGx1 would give 188 ps of delay and 371 ps of slew into it
  // at SS, so this gate takes the x8 cell; its size is held through repair.
  ICGx8DC_ASAP7_75t_SL u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
