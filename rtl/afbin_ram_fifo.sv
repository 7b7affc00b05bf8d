// Input FIFO macro
module afbin_ram_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Clock only the cycles with an access
  // The macro holds its read data while its clock is stopped.
  logic macro_clk;

  afbin_icg_ram u_clock_gate (
    .clk       (clk),
    .enable    (ce | rst),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
