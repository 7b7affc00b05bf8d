// Head/tail table macro
module afbin_ram_headtail (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Clock each port only in the cycles with an access
  // The read port holds its data while its clock is stopped.
  logic read_clk;
  logic write_clk;

  afbin_icg_ram u_read_gate (
    .clk       (clk),
    .enable    (read_enable | rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  afbin_icg_ram u_write_gate (
    .clk       (clk),
    .enable    (write_enable | rst),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Both ports on the core clock, whole words only
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
