// Macro access probes for gated SRAM clocks

// Each SRAM clock pin hangs on a clock gate inside its RAM wrapper. The pool probe is bound into
// the macro model, which stands as an instance in the RTL, in the netlists and in a flattened
// design alike; it acts only at edges with ce_in, so a gated clock leaves it valid. The head/tail
// probe is bound into the wrapper afbin_ram_headtail, whose ungated clk and port enables judge each
// clk cycle, and it reaches the macro's clock pins through the wrapper's instance u_macro. Sign-off's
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

// Head/tail table (afbin_ram_headtail)
// An append reads its bin's word and writes it back at the next clock edge. The release reads
// each touched bin's word once, with no write behind it. So a read that no write of the same
// word follows must find a word written since the core reset and since such a read of it.
// The macro's ports run on gated clocks, so the rule is judged per cycle of the wrapper's clk,
// with the wrapper's port enables. Each macro port clock must rise once in a clk cycle whose
// enable, rst or scan_en is high at the clk edge, and not at all in any other cycle.
module afbin_headtail_probe (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,
  input logic       read_enable,
  input logic [6:0] read_address,
  input logic       write_enable,
  input logic [6:0] write_address,
  input logic       macro_rclk,
  input logic       macro_wclk
);
  import afbin_probes_pkg::*;

  logic [127:0] unread = '0;
  logic         read_before = 1'b0;
  logic [6:0]   address_before = '0;

  always @(posedge clk) begin
    if (core_reset_n !== 1'b1) begin
      unread = '0;
      read_before = 1'b0;
    end else begin
      // judge the read of the edge before, now that its write-back is seen or missing
      if (read_before && !(write_enable === 1'b1 && write_address === address_before)) begin
        if (unread[address_before] !== 1'b1)
          fault($sformatf("%m: table read of word %0d without write-back, not written since its last such read or the reset", address_before));
        unread[address_before] = 1'b0;
      end
      if (write_enable === 1'b1)
        unread[write_address] = 1'b1;
      else if (write_enable !== 1'b0)
        fault($sformatf("%m: table write enable %b out of reset", write_enable));
      if (read_enable !== 1'b0 && read_enable !== 1'b1)
        fault($sformatf("%m: table read enable %b out of reset", read_enable));
      read_before = read_enable === 1'b1;
      address_before = read_address;
    end
  end

  // Count the macro's clock edges
  int read_edges = 0;
  int write_edges = 0;

  always @(posedge macro_rclk)
    read_edges++;

  always @(posedge macro_wclk)
    write_edges++;

  // Check each port's clock 1 ps after each clk edge, when the gated edges of that cycle have come.
  logic read_open;
  logic write_open;

  always @(posedge clk) begin
    read_open = read_enable | rst | scan_en;
    write_open = write_enable | rst | scan_en;
    #1ps;
    if (core_reset_n === 1'b1) begin
      if (read_open !== 1'b0 && read_open !== 1'b1)
        fault($sformatf("%m: read clock enable %b out of reset", read_open));
      else if (read_open && read_edges != 1)
        fault($sformatf("%m: read clock rose %0d times in a cycle with read enable, rst or scan_en", read_edges));
      else if (!read_open && read_edges != 0)
        fault($sformatf("%m: read clock rose %0d times in a cycle without read enable, rst or scan_en", read_edges));
      if (write_open !== 1'b0 && write_open !== 1'b1)
        fault($sformatf("%m: write clock enable %b out of reset", write_open));
      else if (write_open && write_edges != 1)
        fault($sformatf("%m: write clock rose %0d times in a cycle with write enable, rst or scan_en", write_edges));
      else if (!write_open && write_edges != 0)
        fault($sformatf("%m: write clock rose %0d times in a cycle without write enable, rst or scan_en", write_edges));
    end
    read_edges = 0;
    write_edges = 0;
  end
endmodule

bind afbin_tb afbin_probes_reset u_probes_reset (.rst_n(rst_n));
bind fakeram_256x64 afbin_pool_probe u_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind afbin_ram_headtail afbin_headtail_probe u_probe (.clk(clk), .rst(rst), .scan_en(scan_en),
                                                      .read_enable(read_enable), .read_address(read_address),
                                                      .write_enable(write_enable), .write_address(write_address),
                                                      .macro_rclk(u_macro.rclk), .macro_wclk(u_macro.wclk));
