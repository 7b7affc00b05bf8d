// Release, record store and output buffer unit bench
module tb_rel;
  import afbin_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst;
  int   cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Writers
  logic [NUM_VIEWPORTS-1:0]        append_valid;
  hit_t                            append [NUM_VIEWPORTS];
  logic                            batch_reset;
  logic [NUM_VIEWPORTS-1:0][255:0] touched;
  logic [NUM_VIEWPORTS-1:0]        table_read;
  logic [7:0]                      rel_bin;
  ht_word_t [NUM_VIEWPORTS-1:0]    word;
  logic [NUM_VIEWPORTS-1:0]        pool_read;
  logic [8:0]                      rel_chunk;
  chunk_t [NUM_VIEWPORTS-1:0]      chunk_data;

  for (genvar v = 0; v < NUM_VIEWPORTS; v++) begin : g_writer
    logic       append_ready;
    logic       marker_done;
    logic [8:0] marker_reserve;
    logic [9:0] next_free;
    logic       probe_append;

    afbin_blw u_blw (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (1'b0),
      .append_valid   (append_valid[v]),
      .append_ready   (append_ready),
      .append         (append[v]),
      .marker_done    (marker_done),
      .marker_reserve (marker_reserve),
      .next_free      (next_free),
      .probe_append   (probe_append),
      .batch_reset    (batch_reset),
      .touched        (touched[v]),
      .rel_table_read (table_read[v]),
      .rel_bin        (rel_bin),
      .rel_word       (word[v]),
      .rel_pool_read  (pool_read[v]),
      .rel_chunk      (rel_chunk),
      .rel_chunk_data (chunk_data[v])
    );
  end

  // Record store
  logic         rec_we;
  logic [8:0]   rec_write_id;
  logic [255:0] rec_write_data;
  logic         rec_re;
  logic [8:0]   rec_id;
  logic [255:0] rec_data;

  afbin_rec u_rec (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .we         (rec_we),
    .write_id   (rec_write_id),
    .write_data (rec_write_data),
    .re         (rec_re),
    .read_id    (rec_id),
    .read_data  (rec_data)
  );

  // Release and output buffer
  logic         start;
  logic         empty;
  logic         done;
  logic         beat_valid;
  logic         beat_ready;
  beat_t        beat;
  logic         rast_valid;
  logic         rast_ready;
  logic [271:0] rast_data;
  logic         beat_sent;

  afbin_rel u_rel (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .start      (start),
    .empty      (empty),
    .done       (done),
    .touched    (touched),
    .table_read (table_read),
    .bin        (rel_bin),
    .word       (word),
    .pool_read  (pool_read),
    .chunk      (rel_chunk),
    .chunk_data (chunk_data),
    .rec_re     (rec_re),
    .rec_id     (rec_id),
    .rec_data   (rec_data),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat       (beat)
  );

  afbin_out u_out (
    .clk        (clk),
    .rst        (rst),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat       (beat),
    .rast_valid (rast_valid),
    .rast_ready (rast_ready),
    .rast_data  (rast_data),
    .beat_sent  (beat_sent)
  );

  // Bench state
  logic [255:0] records [512];
  entry_t       lists [NUM_VIEWPORTS][256][$];
  int           append_queue_bin [NUM_VIEWPORTS][$];
  entry_t       append_queue_entry [NUM_VIEWPORTS][$];
  beat_t        expected [$];
  int           errors = 0;
  int           beats_received = 0;
  int           beats_sent_counted = 0;
  int           done_count = 0;
  int           ready_mode = 0;
  int           eob_to_out_cycle = -1;
  int           first_beat_cycle = -1;
  int           last_beat_cycle = -1;
  int           ids_used = 0;
  logic         previous_stall = 1'b0;
  logic [271:0] previous_data;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Rasterizer side: ready pattern, handshake checks and beat comparison
  always @(negedge clk) begin
    case (ready_mode)
      0: rast_ready <= 1'b1;
      1: rast_ready <= ~rast_ready;
      2: rast_ready <= ((cycle % 97) >= 70);
      3: rast_ready <= 1'($urandom_range(0, 1));
      4: rast_ready <= ($urandom_range(0, 9) != 0);
      default: rast_ready <= ($urandom_range(0, 7) == 0);
    endcase
  end

  // A synchronous reset takes effect at the first edge that samples it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= rst;
    if (rst) begin
      if (reset_seen && rast_valid)
        fail("rast_valid high in reset");
      previous_stall <= 1'b0;
    end else begin
      if ($isunknown({rast_valid, beat_sent, done, beat_valid, beat_ready, table_read, pool_read, rec_re, touched}))
        fail("control signal unknown after reset");
      if (previous_stall && !rast_valid)
        fail("rast_valid dropped before the beat was taken");
      if (previous_stall && rast_valid && rast_data != previous_data)
        fail("rast_data changed before the beat was taken");
      previous_stall <= rast_valid && !rast_ready;
      previous_data <= rast_data;
      if (rast_valid && rast_ready) begin
        beats_received++;
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected beat %0h", rast_data));
        end else begin
          beat_t want;
          want = expected.pop_front();
          if (rast_data != want)
            fail($sformatf("beat %0d: flags %b viewport %0d bin %0d record %0h, expected flags %b viewport %0d bin %0d record %0h",
                           beats_received, rast_data[271:267], rast_data[266:264], rast_data[263:256], rast_data[255:0],
                           want.flags, want.viewport, want.bin, want.record));
        end
      end
      if (beat_sent)
        beats_sent_counted++;
      if (beat_valid && beat_ready && beat.flags[OUT_EOB])
        eob_to_out_cycle = cycle;
      if (done) begin
        done_count++;
        if (eob_to_out_cycle != cycle - 1)
          fail($sformatf("done not the cycle after the last beat reached out (%0d)", eob_to_out_cycle));
      end
    end
  end

  // Batch building
  function automatic void clear_batch();
    for (int v = 0; v < NUM_VIEWPORTS; v++) begin
      for (int b = 0; b < 256; b++)
        lists[v][b].delete();
      append_queue_bin[v].delete();
      append_queue_entry[v].delete();
    end
    expected.delete();
    ids_used = 0;
  endfunction

  function automatic void add_hit(input int v, input int b, input entry_t e);
    lists[v][b].push_back(e);
    append_queue_bin[v].push_back(b);
    append_queue_entry[v].push_back(e);
  endfunction

  function automatic entry_t new_entry(input bit extended);
    entry_t e;
    e.extended = extended;
    e.id = 9'(ids_used);
    ids_used += extended ? 2 : 1;
    return e;
  endfunction

  // Random pairs: box sizes from one bin to many, a quarter extended
  function automatic void random_pairs(input int max_entries);
    int entries;
    entries = 0;
    while (ids_used <= 510 && entries < max_entries) begin
      entry_t e;
      int v;
      int size;
      int b0;
      e = new_entry($urandom_range(0, 3) == 0);
      v = $urandom_range(0, NUM_VIEWPORTS - 1);
      case ($urandom_range(0, 3))
        0: size = $urandom_range(8, 40);
        default: size = $urandom_range(1, 4);
      endcase
      b0 = $urandom_range(0, 255);
      for (int k = 0; k < size; k++) begin
        if ($urandom_range(0, 1) == 0)
          add_hit(v, (b0 + k) % 256, e);
        else
          add_hit(v, $urandom_range(0, 255), e);
        entries++;
      end
    end
  endfunction

  // Few bins with long lists
  function automatic void long_lists();
    while (ids_used <= 510) begin
      entry_t e;
      e = new_entry($urandom_range(0, 2) == 0);
      add_hit($urandom_range(0, 1) * 5, $urandom_range(0, 3) * 64 + 3, e);
    end
  endfunction

  // One ordinary entry in each of count bins, spread over the given viewports
  function automatic void one_entry_bins(input int count, input int first_viewport, input int viewports);
    for (int k = 0; k < count; k++) begin
      entry_t e;
      int v;
      e = new_entry(1'b0);
      v = first_viewport + (k % viewports);
      add_hit(v, (k / viewports) % 256, e);
    end
  endfunction

  // Expected beats in release order
  function automatic void build_expected();
    for (int v = 0; v < NUM_VIEWPORTS; v++) begin
      for (int b = 0; b < 256; b++) begin
        for (int k = 0; k < lists[v][b].size(); k++) begin
          entry_t e;
          int beats;
          e = lists[v][b][k];
          beats = e.extended ? 2 : 1;
          for (int h = 0; h < beats; h++) begin
            beat_t x;
            x = '0;
            x.viewport = 3'(v);
            x.bin = 8'(b);
            x.record = records[e.id + 9'(h)];
            x.flags[OUT_FIRST_IN_BIN] = (k == 0) && (h == 0);
            x.flags[OUT_LAST_IN_BIN] = (k == lists[v][b].size() - 1) && (h == beats - 1);
            x.flags[OUT_CONTINUED] = e.extended && (h == 0);
            expected.push_back(x);
          end
        end
      end
    end
    for (int v = 0; v < NUM_VIEWPORTS; v++) begin
      int chunks;
      chunks = 0;
      for (int b = 0; b < 256; b++) begin
        if (lists[v][b].size() != 0)
          chunks += 1 + lists[v][b].size() / 5;
      end
      if (chunks > 512)
        $fatal(1, "bench made %0d chunks in viewport %0d", chunks, v);
    end
    if (expected.size() == 0) begin
      beat_t x;
      x = '0;
      x.flags[OUT_EMPTY] = 1'b1;
      expected.push_back(x);
    end
    expected[expected.size() - 1].flags[OUT_EOB] = 1'b1;
  endfunction

  // Write the records, then append every hit, viewports in parallel with random idle cycles
  task automatic load_batch();
    for (int id = 0; id < ids_used; id++) begin
      records[id] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      rec_we = 1'b1;
      rec_write_id = 9'(id);
      rec_write_data = records[id];
      @(negedge clk);
    end
    rec_we = 1'b0;
    forever begin
      int left;
      left = 0;
      for (int v = 0; v < NUM_VIEWPORTS; v++) begin
        append_valid[v] = 1'b0;
        append[v] = hit_t'($urandom);
        if (append_queue_bin[v].size() != 0 && $urandom_range(0, 7) == 0) begin
          append_valid[v] = 1'b1;
          append[v].marker = 1'b1;
        end else if (append_queue_bin[v].size() != 0 && $urandom_range(0, 5) != 0) begin
          append_valid[v] = 1'b1;
          append[v].marker = 1'b0;
          append[v].bin = 8'(append_queue_bin[v].pop_front());
          append[v].entry = append_queue_entry[v].pop_front();
        end
        left += append_queue_bin[v].size();
      end
      @(negedge clk);
      if (left == 0)
        break;
    end
    append_valid = '0;
    repeat (3) @(negedge clk);
  endtask

  // Release one batch and check it
  task automatic release_batch(input string name, input int mode, input bit use_empty, input bit hold_start);
    int begin_cycle;
    int total;
    int done_before;
    int guard;
    build_expected();
    total = expected.size();
    ready_mode = mode;
    beats_received = 0;
    beats_sent_counted = 0;
    first_beat_cycle = -1;
    done_before = done_count;
    begin_cycle = cycle;
    start = 1'b1;
    empty = use_empty && (ids_used == 0);
    @(negedge clk);
    if (!hold_start)
      start = 1'b0;
    guard = 0;
    while (done_count == done_before && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    start = 1'b0;
    empty = 1'b0;
    if (guard >= 20000)
      fail($sformatf("%s: release did not finish", name));
    guard = 0;
    while (expected.size() != 0 && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    repeat (20) @(negedge clk);
    if (expected.size() != 0)
      fail($sformatf("%s: %0d beats missing", name, expected.size()));
    if (done_count != done_before + 1)
      fail($sformatf("%s: done pulsed %0d times", name, done_count - done_before));
    if (beats_sent_counted != total)
      fail($sformatf("%s: beat_sent counted %0d, expected %0d", name, beats_sent_counted, total));
    $display("rel %s: %0d beats in %0d cycles from start, first to last beat %0d cycles (%.3f beats/cycle), errors so far %0d",
             name, beats_received, last_beat_cycle - begin_cycle + 1, last_beat_cycle - first_beat_cycle + 1,
             real'(beats_received) / real'(last_beat_cycle - first_beat_cycle + 1), errors);
    batch_reset = 1'b1;
    @(negedge clk);
    batch_reset = 1'b0;
    clear_batch();
  endtask

  initial begin
    rst = 1'b1;
    append_valid = '0;
    for (int v = 0; v < NUM_VIEWPORTS; v++)
      append[v] = '0;
    batch_reset = 1'b0;
    rec_we = 1'b0;
    rec_write_id = '0;
    rec_write_data = '0;
    start = 1'b0;
    empty = 1'b0;
    rast_ready = 1'b1;
    clear_batch();
    repeat (6) @(negedge clk);
    rst = 1'b0;

    // Empty batches: flagged by admission, and found by the scan
    release_batch("empty flagged", 0, 1'b1, 1'b0);
    release_batch("empty scanned", 1, 1'b0, 1'b0);

    // One-entry bins, full rate
    one_entry_bins(256, 0, 1);
    load_batch();
    release_batch("256 one-entry bins, viewport 0", 0, 1'b0, 1'b0);
    one_entry_bins(512, 0, 8);
    load_batch();
    release_batch("512 one-entry bins, 8 viewports", 0, 1'b0, 1'b0);
    one_entry_bins(20, 7, 1);
    load_batch();
    release_batch("20 one-entry bins, viewport 7", 0, 1'b0, 1'b1);

    // Long lists over many chunks, extended records
    for (int mode = 0; mode < 6; mode++) begin
      long_lists();
      load_batch();
      release_batch($sformatf("long lists, ready mode %0d", mode), mode, 1'b0, mode[0]);
    end

    // Random batches under every ready pattern
    for (int round = 0; round < 12; round++) begin
      random_pairs(1500);
      load_batch();
      release_batch($sformatf("random, ready mode %0d", round % 6), round % 6, 1'b1, round[0]);
    end

    // Reset while beats are in flight, then a clean batch
    random_pairs(300);
    load_batch();
    build_expected();
    ready_mode = 3;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (40) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    clear_batch();
    if (rast_valid)
      fail("rast_valid after reset");
    random_pairs(800);
    load_batch();
    release_batch("after reset in mid-release", 4, 1'b0, 1'b0);

    // The comparison itself fails on a wrong expectation
    begin
      int saved;
      saved = errors;
      one_entry_bins(3, 2, 1);
      load_batch();
      records[1] = ~records[1];
      release_batch("corrupted expectation (must fail)", 0, 1'b0, 1'b0);
      if (errors == saved) begin
        $display("ERROR: the comparison missed a corrupted expectation");
        errors = saved + 1;
      end else begin
        errors = saved;
      end
    end

    if (errors == 0)
      $display("PASS tb_rel");
    else
      $error("FAIL tb_rel: %0d errors", errors);
    $finish;
  end

endmodule
