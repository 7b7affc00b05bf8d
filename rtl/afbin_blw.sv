// Bin-list writer, one viewport
module afbin_blw
  import afbin_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  // appends from the crossbar
  input  logic append_valid,
  output logic append_ready,
  input  hit_t append,
  // to admission
  output logic       marker_done,
  output logic [8:0] marker_reserve,
  output logic [9:0] next_free,
  output logic       probe_append,   // an append of the probed primitive was written
  input  logic       batch_reset,
  // release reads (only while no append is in flight)
  output logic [255:0] touched,
  input  logic         rel_table_read,
  input  logic [7:0]   rel_bin,
  output ht_word_t     rel_word,        // valid the cycle after rel_table_read
  input  logic         rel_pool_read,
  input  logic [8:0]   rel_chunk,
  output chunk_t       rel_chunk_data   // valid the cycle after rel_pool_read
);

  // The writer takes one append every cycle and never stalls.
  assign append_ready = 1'b1;

  // Lookup stage registers
  logic       lookup_valid;
  logic       lookup_marker;
  logic       lookup_probe;
  logic [7:0] lookup_bin;
  entry_t     lookup_entry;
  logic [8:0] lookup_reserve;

  always_ff @(posedge clk) begin
    if (rst)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= append_valid;
  end

  // The touched lookup selects by decoded row and column, so the bin is decoded as it is registered.
  logic [15:0] lookup_row;
  logic [15:0] lookup_column;

  always_ff @(posedge clk) begin
    lookup_marker <= append.marker;
    lookup_probe <= append.probe;
    lookup_bin <= append.bin;
    lookup_row <= 16'd1 << append.bin[7:4];
    lookup_column <= 16'd1 << append.bin[3:0];
    lookup_entry <= append.entry;
    lookup_reserve <= append.reserve;
  end

  logic lookup_append;
  assign lookup_append = lookup_valid & ~lookup_marker;

  // Update stage registers
  logic       update_append;
  logic [7:0] update_bin;
  entry_t     update_entry;
  logic       update_fresh;
  logic [3:0] select_even;
  logic [3:0] select_odd;
  logic [3:0] select_bypass;
  ht_word_t   bypass_word;

  // Word source for the update stage
  // The previous append to the same bin is written in the cycle of this read, so the macro returns old data
  // and the bypass register supplies the word. The select flops keep the read data free of decoding. Each
  // select has four copies, one for each 16-bit quarter of the word, to keep its fanout low.
  logic lookup_follows;
  logic lookup_touched;
  assign lookup_follows = update_append & (update_bin == lookup_bin);
  always_comb begin
    lookup_touched = 1'b0;
    for (int r = 0; r < 16; r++)
      lookup_touched = lookup_touched | (lookup_row[r] & |(touched[16*r +: 16] & lookup_column));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_append <= 1'b0;
      update_fresh <= 1'b0;
      select_even <= '0;
      select_odd <= '0;
      select_bypass <= '0;
      marker_done <= 1'b0;
      probe_append <= 1'b0;
    end else begin
      update_append <= lookup_append;
      update_fresh <= lookup_append & ~lookup_follows & ~lookup_touched;
      select_even <= {4{lookup_append & ~lookup_follows & lookup_touched & ~lookup_bin[0]}};
      select_odd <= {4{lookup_append & ~lookup_follows & lookup_touched & lookup_bin[0]}};
      select_bypass <= {4{lookup_append & lookup_follows}};
      marker_done <= lookup_valid & lookup_marker;
      probe_append <= lookup_append & lookup_probe;
    end
  end

  always_ff @(posedge clk) begin
    update_bin <= lookup_bin;
    update_entry <= lookup_entry;
    marker_reserve <= lookup_reserve;
  end

  // Head/tail tables, even bins and odd bins
  logic [6:0]  table_read_address;
  logic        even_read_enable;
  logic        odd_read_enable;
  logic [63:0] even_read_data;
  logic [63:0] odd_read_data;
  logic        even_write_enable;
  logic        odd_write_enable;
  ht_word_t    updated;

  assign table_read_address = rel_table_read ? rel_bin[7:1] : lookup_bin[7:1];
  assign even_read_enable = (lookup_append & ~lookup_bin[0]) | (rel_table_read & ~rel_bin[0]);
  assign odd_read_enable = (lookup_append & lookup_bin[0]) | (rel_table_read & rel_bin[0]);
  assign even_write_enable = update_append & ~update_bin[0];
  assign odd_write_enable = update_append & update_bin[0];

  afbin_ram_headtail u_even_table (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (even_read_enable),
    .read_address  (table_read_address),
    .read_data     (even_read_data),
    .write_enable  (even_write_enable),
    .write_address (update_bin[7:1]),
    .write_data    (updated)
  );

  afbin_ram_headtail u_odd_table (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (odd_read_enable),
    .read_address  (table_read_address),
    .read_data     (odd_read_data),
    .write_enable  (odd_write_enable),
    .write_address (update_bin[7:1]),
    .write_data    (updated)
  );

  // Read, bypass and update loop
  // An untouched bin selects no source and reads as the zero word.
  ht_word_t    current;
  logic        chunk_full;
  logic        allocate;
  logic [63:0] even_mask;
  logic [63:0] odd_mask;
  logic [63:0] bypass_mask;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      even_mask[16*q +: 16] = {16{select_even[q]}};
      odd_mask[16*q +: 16] = {16{select_odd[q]}};
      bypass_mask[16*q +: 16] = {16{select_bypass[q]}};
    end
  end

  assign current = (even_mask & even_read_data) | (odd_mask & odd_read_data) | (bypass_mask & bypass_word);
  assign chunk_full = current.npending[2];
  assign allocate = update_fresh | chunk_full;

  always_comb begin
    updated = current;
    updated.unused = '0;
    updated.head = update_fresh ? next_free[8:0] : current.head;
    updated.tail = allocate ? next_free[8:0] : current.tail;
    updated.npending = chunk_full ? 3'd0 : current.npending + 3'd1;
    for (int k = 0; k < 4; k++) begin
      if (current.npending == 3'(k))
        updated.pending[k] = update_entry;
    end
  end

  always_ff @(posedge clk)
    bypass_word <= updated;

  // Chunk allocator
  always_ff @(posedge clk) begin
    if (rst | batch_reset)
      next_free <= '0;
    else if (update_append & allocate)
      next_free <= next_free + 10'd1;
  end

  // Chunk pools, chunk[8] selects the pool
  chunk_t      full_chunk;
  logic        chunk_write;
  logic [7:0]  pool_address;
  logic        pool0_enable;
  logic        pool1_enable;
  logic [63:0] pool0_read_data;
  logic [63:0] pool1_read_data;

  assign full_chunk.unused = '0;
  assign full_chunk.next = next_free[8:0];
  assign full_chunk.ids = {update_entry, current.pending};
  assign chunk_write = update_append & chunk_full;
  assign pool_address = rel_pool_read ? rel_chunk[7:0] : current.tail[7:0];
  assign pool0_enable = (chunk_write & ~current.tail[8]) | (rel_pool_read & ~rel_chunk[8]);
  assign pool1_enable = (chunk_write & current.tail[8]) | (rel_pool_read & rel_chunk[8]);

  afbin_ram_pool u_pool0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .enable     (pool0_enable),
    .write      (chunk_write & ~current.tail[8]),
    .address    (pool_address),
    .write_data (full_chunk),
    .read_data  (pool0_read_data)
  );

  afbin_ram_pool u_pool1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .enable     (pool1_enable),
    .write      (chunk_write & current.tail[8]),
    .address    (pool_address),
    .write_data (full_chunk),
    .read_data  (pool1_read_data)
  );

  // Touched map
  // The map changes only when a bin is first touched or cleared, so its clock is gated.
  logic         touched_clock;
  logic         touched_enable;
  logic [255:0] fresh_bin;

  assign touched_enable = update_fresh | batch_reset | rst;
  assign fresh_bin = {255'd0, update_fresh} << update_bin;

  afbin_icg u_touched_gate (
    .clk       (clk),
    .enable    (touched_enable),
    .scan_en   (scan_en),
    .gated_clk (touched_clock)
  );

  always_ff @(posedge touched_clock) begin
    if (rst | batch_reset)
      touched <= '0;
    else
      touched <= touched | fresh_bin;
  end

  // Release reads
  logic rel_table_odd;
  logic rel_pool_odd;

  always_ff @(posedge clk) begin
    if (rel_table_read)
      rel_table_odd <= rel_bin[0];
    if (rel_pool_read)
      rel_pool_odd <= rel_chunk[8];
  end

  assign rel_word = rel_table_odd ? odd_read_data : even_read_data;
  assign rel_chunk_data = rel_pool_odd ? pool1_read_data : pool0_read_data;

endmodule
