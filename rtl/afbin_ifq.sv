// Input FIFO
module afbin_ifq
  import afbin_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         accept_enable,  // enable and tables_valid, from the control crossing
  input  logic         flush_request,  // one-cycle pulse: insert a flush token
  input  logic         geo_valid,
  output logic         geo_ready,
  input  logic [415:0] geo_data,
  input  logic [15:0]  probe_id,
  input  logic         probe_armed,    // a PROBE_ID write armed the probe, and no match has come since
  output logic         probe_start,    // the probed primitive was accepted in this cycle
  output logic         prim_accepted,
  output logic         prim_valid,
  input  logic         prim_ready,
  output prim_t        prim,
  output logic         prim_probe
);

  localparam int DEPTH = FIFO_DEPTH;
  localparam int PTR_BITS = $clog2(DEPTH);

  // flush token fields: flags EOB, mask 0, ID 0
  localparam logic [7:0] TOKEN_FLAGS = 8'h01;

  // Flush requests waiting for the input flops. Each request gives its own token, so requests
  // that come while the FIFO is full are counted. A CTRL write takes at least 2 pclk cycles
  // (20 ns), so 32 bits overflow only after 2^32 - 1 flush writes (86 s of back-to-back
  // transfers) with the FIFO full throughout.
  localparam int FLUSH_BITS = 32;

  // input stage
  logic         accept_open;
  logic         geo_valid_q;
  logic         ready_q;
  prim_t        in_prim;
  logic         in_kept;
  logic         in_kept_probe;
  logic         in_fresh;
  logic         in_valid;
  logic         in_match;
  logic         in_probe;

  // write-hold stage
  logic         hold_valid;
  prim_t        hold_prim;
  logic         hold_probe;
  logic         hold_blocked;

  // macro state
  logic [PTR_BITS:0]   mem_count;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] write_ptr;
  logic                mem_empty;
  logic                mem_full;
  logic                read_valid;
  logic [255:0]        rdata_low;
  logic [255:0]        rdata_high;
  prim_t               read_prim;
  logic                read_probe;

  // output stage
  logic         out_valid;
  prim_t        out_prim;
  logic         out_probe;

  // moves in this cycle
  logic         out_free;
  logic         read_to_out;
  logic         mem_read;
  logic         bypass;
  logic         write_slot;
  logic         spill;
  logic         out_waited;
  logic         hold_to_out;
  logic         in_to_out;
  logic         hold_to_mem;
  logic         in_to_mem;
  logic         mem_write;
  logic         hold_left;
  logic         in_left;
  logic         hold_load;
  logic         in_keep;
  logic         out_load;
  logic         hold_valid_next;
  logic [FLUSH_BITS-1:0] flush_waiting;
  logic [FLUSH_BITS-1:0] flush_waiting_next;
  logic         flush_pending;
  logic         flush_several;
  logic         flush_insert;
  logic         flush_pending_next;
  logic         ce;
  logic [PTR_BITS-1:0] mem_addr;
  prim_t        write_prim;
  logic         write_probe;

  // entry in the input flops
  assign in_fresh = geo_valid_q & ready_q;
  assign in_valid = in_fresh | in_kept;
  // only the first match after the arming write is marked, so a later primitive with the same
  // ID can't end the timing of a match without a hit
  assign in_match = (in_prim.id == probe_id) & probe_armed;
  assign in_probe = in_fresh ? in_match : in_kept_probe;

  assign probe_start = in_fresh & in_match;
  assign prim_accepted = in_fresh;

  // macro state
  assign mem_empty = mem_count == '0;
  assign mem_full = mem_count == (PTR_BITS + 1)'(DEPTH);
  assign read_prim = prim_t'({rdata_high[207:0], rdata_low[207:0]});
  assign read_probe = rdata_low[208];

  // read first: the macro output is the oldest entry, then the macro, then hold, then input
  assign out_free = ~out_valid | prim_ready;
  assign read_to_out = read_valid & out_free;
  assign mem_read = ~mem_empty & (~read_valid | read_to_out);
  assign bypass = out_free & ~read_valid & mem_empty & (hold_valid | in_valid);

  // writes take the cycles with no read. While the macros are empty and their output flops too,
  // an entry spills from the hold flops only in the second cycle that the output blocks it: once
  // an entry is in the macros every later one follows at two accesses each, so a one-cycle stall
  // must not put one there. While the macro output holds an entry, the next entry can't reach the
  // output before the replicator takes twice, so it goes to the macros in any free cycle in which
  // the replicator is not ready or was not ready in the cycle before: the FIFO then fills at the
  // rate of its free macro cycles while the lane reads. A replicator that takes in two cycles in a
  // row gets the next entry by the bypass, so one that takes every cycle empties the macros and
  // gets one entry a cycle again.
  assign write_slot = ~mem_read & ~mem_full;
  assign hold_to_out = bypass & hold_valid;
  assign in_to_out = bypass & ~hold_valid;
  assign spill = read_valid & (~prim_ready | out_waited);
  assign hold_to_mem = write_slot & hold_valid & (~mem_empty | spill | (~out_free & hold_blocked));
  assign in_to_mem = write_slot & in_valid & ~hold_valid & (~mem_empty | spill);
  assign mem_write = hold_to_mem | in_to_mem;

  // what stays behind
  assign hold_left = hold_valid & ~hold_to_out & ~hold_to_mem;
  assign in_left = in_valid & ~in_to_out & ~in_to_mem;
  assign hold_load = in_left & ~hold_left;
  assign in_keep = in_left & hold_left;
  assign hold_valid_next = hold_left | in_left;

  // flush token goes into the input flops in a cycle with geo_ready low
  assign flush_insert = flush_pending & ~in_keep;
  assign flush_pending_next = flush_request | (flush_pending & ~flush_insert) | flush_several;
  assign flush_waiting_next = flush_waiting + FLUSH_BITS'(flush_request) - FLUSH_BITS'(flush_insert);

  // output load
  assign out_load = out_free & (read_valid | bypass);

  // macro port
  assign ce = mem_read | mem_write;
  assign mem_addr = mem_read ? read_ptr : write_ptr;
  assign write_prim = hold_to_mem ? hold_prim : in_prim;
  assign write_probe = hold_to_mem ? hold_probe : in_probe;

  // control flops
  always_ff @(posedge clk) begin
    if (rst) begin
      geo_ready <= 1'b0;
      accept_open <= 1'b0;
      ready_q <= 1'b0;
      in_kept <= 1'b0;
      in_kept_probe <= 1'b0;
      hold_valid <= 1'b0;
      hold_blocked <= 1'b0;
      out_waited <= 1'b0;
      read_valid <= 1'b0;
      out_valid <= 1'b0;
      mem_count <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
      flush_waiting <= '0;
      flush_pending <= 1'b0;
      flush_several <= 1'b0;
    end else begin
      geo_ready <= accept_enable & ~hold_valid_next & ~flush_pending_next;
      accept_open <= accept_enable & ~hold_valid_next & ~flush_pending_next;
      ready_q <= accept_open;
      in_kept <= in_keep | flush_insert;
      in_kept_probe <= in_keep & in_probe;
      hold_valid <= hold_valid_next;
      hold_blocked <= hold_left & ~out_free;
      out_waited <= out_valid & ~prim_ready;
      read_valid <= mem_read | (read_valid & ~read_to_out);
      out_valid <= out_load | (out_valid & ~prim_ready);
      mem_count <= mem_count + (PTR_BITS + 1)'(mem_write) - (PTR_BITS + 1)'(mem_read);
      if (mem_read) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (mem_write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      flush_waiting <= flush_waiting_next;
      flush_pending <= flush_pending_next;
      flush_several <= flush_waiting_next > FLUSH_BITS'(1);
    end
  end

  // input data, straight from the pins; the port's ready flop drives the port alone, and its
  // twin accept_open drives the 416 enables
  always_ff @(posedge clk) begin
    geo_valid_q <= geo_valid;
    if (accept_open) begin
      in_prim <= prim_t'(geo_data);
    end else if (flush_insert) begin
      in_prim.flags <= TOKEN_FLAGS;
      in_prim.mask <= '0;
      in_prim.id <= '0;
    end
  end

  // hold data
  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_prim <= in_prim;
      hold_probe <= in_probe;
    end
  end

  // output data
  always_ff @(posedge clk) begin
    if (out_load) begin
      if (read_valid) begin
        out_prim <= read_prim;
        out_probe <= read_probe;
      end else if (hold_valid) begin
        out_prim <= hold_prim;
        out_probe <= hold_probe;
      end else begin
        out_prim <= in_prim;
        out_probe <= in_probe;
      end
    end
  end

  // two macros: primitive bits [207:0] with the probe bit, and [415:208]
  afbin_ram_fifo u_ram_low (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (mem_write),
    .addr    (mem_addr),
    .wdata   ({47'b0, write_probe, write_prim[207:0]}),
    .rdata   (rdata_low)
  );

  afbin_ram_fifo u_ram_high (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (mem_write),
    .addr    (mem_addr),
    .wdata   ({48'b0, write_prim[415:208]}),
    .rdata   (rdata_high)
  );

  assign prim_valid = out_valid;
  assign prim = out_prim;
  assign prim_probe = out_probe;

endmodule
