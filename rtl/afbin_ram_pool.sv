// Chunk pool macro
module afbin_ram_pool (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Clock only the cycles with an access
  // The macro holds its read data while its clock is stopped.
  logic macro_clk;

  afbin_icg_ram u_clock_gate (
    .clk       (clk),
    .enable    (enable | rst),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
