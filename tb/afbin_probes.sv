// Macro access probes

// The probes are bound into the macro models, which stand as instances in the RTL, in the
// netlists and in a flattened design alike. Each judges only its own macro's pins. Sign-off's
// bench may not reach inside the design, so these checks join only the project's own bench runs.
package afbin_probes_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // core reset pin as the bench drives it
  logic core_reset_n = 1'b0;

  function automatic void fault(string message);
    $error("macro probe %s", message);
  endfunction
endpackage

// Copy the bench's core reset for the probes
module afbin_probes_reset (
  input logic rst_n
);
  always @(rst_n)
    afbin_probes_pkg::core_reset_n = rst_n;
endmodule

// Chunk pool (fakeram_256x64)
// The writer writes a chunk once, when it fills, and only the release reads a pool, once for
// each full chunk of a list. So every read finds a chunk that was written after the core reset
// and has not been read since.
module afbin_pool_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);
  import afbin_probes_pkg::*;

  logic [255:0] unread = '0;

  always @(posedge clk) begin
    if (core_reset_n !== 1'b1) begin
      unread = '0;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      unread[addr_in] = 1'b1;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      if (unread[addr_in] !== 1'b1)
        fault($sformatf("%m: pool read of chunk address %0d, not written since its last read or the reset", addr_in));
      unread[addr_in] = 1'b0;
    end else if (ce_in !== 1'b0) begin
      fault($sformatf("%m: pool enable %b, write %b out of reset", ce_in, we_in));
    end
  end
endmodule

// Head/tail table (fakeregfile_128x64)
// An append reads its bin's word and writes it back at the next clock edge. The release reads
// each touched bin's word once, with no write behind it. So a read that no write of the same
// word follows must find a word written since the core reset and since such a read of it.
// Both ports run on clk, so a write is taken on a rising edge of the read clock too.
module afbin_headtail_probe (
  input logic       rclk,
  input logic       ren_in,
  input logic [6:0] raddr_in,
  input logic       wclk,
  input logic       wen_in,
  input logic [6:0] waddr_in
);
  import afbin_probes_pkg::*;

  logic [127:0] unread = '0;
  logic         read_before = 1'b0;
  logic [6:0]   address_before = '0;

  always @(posedge rclk) begin
    if (core_reset_n !== 1'b1) begin
      unread = '0;
      read_before = 1'b0;
    end else begin
      // judge the read of the edge before, now that its write-back is seen or missing
      if (read_before && !(wen_in === 1'b1 && waddr_in === address_before)) begin
        if (unread[address_before] !== 1'b1)
          fault($sformatf("%m: table read of word %0d without write-back, not written since its last such read or the reset", address_before));
        unread[address_before] = 1'b0;
      end
      if (wen_in === 1'b1)
        unread[waddr_in] = 1'b1;
      else if (wen_in !== 1'b0)
        fault($sformatf("%m: table write enable %b out of reset", wen_in));
      if (ren_in !== 1'b0 && ren_in !== 1'b1)
        fault($sformatf("%m: table read enable %b out of reset", ren_in));
      read_before = ren_in === 1'b1;
      address_before = raddr_in;
    end
  end

  // Check the write clock 1 ps after each of its rising edges, when both pins have settled.
  always @(posedge wclk) begin
    #1ps;
    if (rclk !== 1'b1)
      fault($sformatf("%m: write clock rose while the read clock is %b", rclk));
  end
endmodule

bind afbin_tb afbin_probes_reset u_probes_reset (.rst_n(rst_n));
bind fakeram_256x64 afbin_pool_probe u_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeregfile_128x64 afbin_headtail_probe u_probe (.rclk(rclk), .ren_in(ren_in), .raddr_in(raddr_in),
                                                      .wclk(wclk), .wen_in(wen_in), .waddr_in(waddr_in));
