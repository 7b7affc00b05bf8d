// Bin-list writer unit bench
module tb_blw;
  import afbin_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst;
  logic         append_valid;
  logic         append_ready;
  hit_t         append;
  logic         marker_done;
  logic [8:0]   marker_reserve;
  logic [9:0]   next_free;
  logic         probe_append;
  logic         batch_reset;
  logic [255:0] touched;
  logic         rel_table_read;
  logic [7:0]   rel_bin;
  ht_word_t     rel_word;
  logic         rel_pool_read;
  logic [8:0]   rel_chunk;
  chunk_t       rel_chunk_data;

  afbin_blw dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .append_valid   (append_valid),
    .append_ready   (append_ready),
    .append         (append),
    .marker_done    (marker_done),
    .marker_reserve (marker_reserve),
    .next_free      (next_free),
    .probe_append   (probe_append),
    .batch_reset    (batch_reset),
    .touched        (touched),
    .rel_table_read (rel_table_read),
    .rel_bin        (rel_bin),
    .rel_word       (rel_word),
    .rel_pool_read  (rel_pool_read),
    .rel_chunk      (rel_chunk),
    .rel_chunk_data (rel_chunk_data)
  );

  // Reference lists, built by the rules of the bin-list writer
  entry_t ref_list [256][$];
  bit     ref_touched [256];
  int     ref_head [256];
  int     ref_tail [256];
  int     ref_npending [256];
  entry_t ref_pending [256][4];
  entry_t ref_chunk_ids [512][5];
  int     ref_chunk_next [512];
  int     ref_next_free;

  // Expected marker pulses: reserve and next_free at the marker
  int     marker_reserves [$];
  int     marker_next_free [$];
  int     probe_cycles [$];

  int     errors = 0;
  int     cycle = 0;
  int     appends_sent = 0;
  int     markers_checked = 0;
  int     probes_checked = 0;
  int     next_id = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic void reference_clear();
    for (int b = 0; b < 256; b++) begin
      ref_list[b].delete();
      ref_touched[b] = 1'b0;
    end
    ref_next_free = 0;
  endfunction

  function automatic void reference_append(input int b, input entry_t e);
    if (!ref_touched[b]) begin
      ref_touched[b] = 1'b1;
      ref_head[b] = ref_next_free;
      ref_tail[b] = ref_next_free;
      ref_next_free++;
      ref_npending[b] = 1;
      ref_pending[b][0] = e;
    end else if (ref_npending[b] < 4) begin
      ref_pending[b][ref_npending[b]] = e;
      ref_npending[b]++;
    end else begin
      for (int k = 0; k < 4; k++)
        ref_chunk_ids[ref_tail[b]][k] = ref_pending[b][k];
      ref_chunk_ids[ref_tail[b]][4] = e;
      ref_chunk_next[ref_tail[b]] = ref_next_free;
      ref_tail[b] = ref_next_free;
      ref_next_free++;
      ref_npending[b] = 0;
    end
    ref_list[b].push_back(e);
  endfunction

  // Monitor marker and probe pulses
  always @(negedge clk) begin
    if (!rst && marker_done) begin
      if (marker_reserves.size() == 0) begin
        fail("marker_done without a marker");
      end else begin
        int reserve;
        int expected_free;
        reserve = marker_reserves.pop_front();
        expected_free = marker_next_free.pop_front();
        if (marker_reserve != 9'(reserve))
          fail($sformatf("marker_reserve %0d, expected %0d", marker_reserve, reserve));
        if (next_free != 10'(expected_free))
          fail($sformatf("next_free %0d at marker, expected %0d", next_free, expected_free));
        markers_checked++;
      end
    end
    if (!rst && probe_append) begin
      if (probe_cycles.size() == 0) begin
        fail("probe_append without a probed hit");
      end else begin
        int sent;
        sent = probe_cycles.pop_front();
        if (cycle - sent != 2)
          fail($sformatf("probe_append %0d cycles after the hit, expected 2", cycle - sent));
        probes_checked++;
      end
    end
    if (!rst && !append_ready)
      fail("append_ready low");
    if (!rst && $isunknown({append_ready, marker_done, probe_append, next_free, touched}))
      fail("control output unknown after reset");
  end

  // Drive one cycle: a hit, a marker or nothing
  task automatic drive_hit(input int b, input bit probe);
    entry_t e;
    e.extended = 1'($urandom_range(0, 1));
    e.id = 9'(next_id);
    next_id = (next_id + 1) % 512;
    append_valid = 1'b1;
    append = '0;
    append.marker = 1'b0;
    append.probe = probe;
    append.viewport = 3'd0;
    append.bin = 8'(b);
    append.entry = e;
    append.reserve = 9'($urandom_range(0, 511));
    reference_append(b, e);
    if (probe)
      probe_cycles.push_back(cycle);
    appends_sent++;
    @(negedge clk);
  endtask

  task automatic drive_marker();
    int reserve;
    reserve = $urandom_range(1, 256);
    append_valid = 1'b1;
    append = '0;
    append.marker = 1'b1;
    append.probe = 1'($urandom_range(0, 1));
    append.bin = 8'($urandom_range(0, 255));
    append.reserve = 9'(reserve);
    marker_reserves.push_back(reserve);
    marker_next_free.push_back(ref_next_free);
    @(negedge clk);
  endtask

  task automatic drive_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      append_valid = 1'b0;
      append = hit_t'($urandom);
      @(negedge clk);
    end
  endtask

  // Random appends with same-bin runs, alternating bin_count and markers
  task automatic drive_batch(input int count, input int mode);
    int sent;
    int b;
    int other;
    int run;
    sent = 0;
    while (sent < count) begin
      case ($urandom_range(0, 5))
        0: begin
          run = $urandom_range(1, 24);
          b = $urandom_range(0, 255);
          for (int i = 0; i < run; i++) begin
            drive_hit(b, ($urandom_range(0, 15) == 0));
            sent++;
          end
        end
        1: begin
          run = $urandom_range(2, 12);
          b = $urandom_range(0, 255);
          other = (mode == 1) ? (b ^ 1) : $urandom_range(0, 255);
          for (int i = 0; i < run; i++) begin
            drive_hit(((i % 2) == 0) ? b : other, 1'b0);
            sent++;
          end
        end
        2: begin
          b = $urandom_range(0, 255);
          drive_hit(b, 1'b0);
          drive_idle($urandom_range(1, 2));
          drive_hit(b, 1'b0);
          sent += 2;
        end
        3: begin
          drive_marker();
        end
        default: begin
          b = (mode == 1) ? $urandom_range(0, 7) : $urandom_range(0, 255);
          drive_hit(b, ($urandom_range(0, 15) == 0));
          sent++;
          if ($urandom_range(0, 7) == 0)
            drive_idle(1);
        end
      endcase
    end
    drive_marker();
    drive_idle(4);
  endtask

  // Read one bin back through the release ports and compare
  task automatic check_bin(input int b);
    ht_word_t w;
    entry_t   got [$];
    int       c;
    int       guard;
    rel_table_read = 1'b1;
    rel_bin = 8'(b);
    @(negedge clk);
    rel_table_read = 1'b0;
    w = rel_word;
    if (w.head != 9'(ref_head[b]))
      fail($sformatf("bin %0d head %0d, expected %0d", b, w.head, ref_head[b]));
    if (w.tail != 9'(ref_tail[b]))
      fail($sformatf("bin %0d tail %0d, expected %0d", b, w.tail, ref_tail[b]));
    if (w.npending != 3'(ref_npending[b]))
      fail($sformatf("bin %0d npending %0d, expected %0d", b, w.npending, ref_npending[b]));
    c = w.head;
    guard = 0;
    while (c != w.tail && guard < 512) begin
      rel_pool_read = 1'b1;
      rel_chunk = 9'(c);
      @(negedge clk);
      rel_pool_read = 1'b0;
      for (int k = 0; k < 5; k++) begin
        got.push_back(rel_chunk_data.ids[k]);
        if (rel_chunk_data.ids[k] != ref_chunk_ids[c][k])
          fail($sformatf("chunk %0d entry %0d differs", c, k));
      end
      if (rel_chunk_data.next != 9'(ref_chunk_next[c]))
        fail($sformatf("chunk %0d next %0d, expected %0d", c, rel_chunk_data.next, ref_chunk_next[c]));
      c = rel_chunk_data.next;
      guard++;
    end
    for (int k = 0; k < int'(w.npending) && k < 4; k++)
      got.push_back(w.pending[k]);
    if (got.size() != ref_list[b].size()) begin
      fail($sformatf("bin %0d has %0d entries, expected %0d", b, got.size(), ref_list[b].size()));
    end else begin
      for (int k = 0; k < got.size(); k++) begin
        if (got[k] != ref_list[b][k])
          fail($sformatf("bin %0d entry %0d is %0h, expected %0h", b, k, got[k], ref_list[b][k]));
      end
    end
  endtask

  task automatic check_all(input string name);
    int bin_count;
    int entries;
    int longest;
    bin_count = 0;
    entries = 0;
    longest = 0;
    for (int b = 0; b < 256; b++) begin
      if (touched[b] != ref_touched[b])
        fail($sformatf("bin %0d touched %0d, expected %0d", b, touched[b], ref_touched[b]));
      if (ref_touched[b]) begin
        check_bin(b);
        bin_count++;
        entries += ref_list[b].size();
        if (ref_list[b].size() > longest)
          longest = ref_list[b].size();
      end
    end
    if (next_free != 10'(ref_next_free))
      fail($sformatf("next_free %0d, expected %0d", next_free, ref_next_free));
    if (marker_reserves.size() != 0)
      fail($sformatf("%0d markers not reported", marker_reserves.size()));
    if (probe_cycles.size() != 0)
      fail($sformatf("%0d probed hits not reported", probe_cycles.size()));
    $display("blw %s: %0d bins, %0d entries, longest list %0d, %0d chunks, errors so far %0d",
             name, bin_count, entries, longest, ref_next_free, errors);
  endtask

  task automatic pulse_batch_reset();
    batch_reset = 1'b1;
    @(negedge clk);
    batch_reset = 1'b0;
    reference_clear();
    if (touched != '0)
      fail("touched not cleared by batch_reset");
    if (next_free != '0)
      fail("next_free not cleared by batch_reset");
  endtask

  initial begin
    rst = 1'b1;
    append_valid = 1'b0;
    append = '0;
    batch_reset = 1'b0;
    rel_table_read = 1'b0;
    rel_bin = '0;
    rel_pool_read = 1'b0;
    rel_chunk = '0;
    reference_clear();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    if (touched != '0)
      fail("touched not cleared by reset");

    // Round 1: random bin_count and runs
    drive_batch(1500, 0);
    check_all("random");
    pulse_batch_reset();

    // Round 2: few bins, long lists, even/odd pairs back to back
    drive_batch(1500, 1);
    check_all("few bins");
    pulse_batch_reset();

    // Round 3: one bin, 60 appends back to back
    for (int i = 0; i < 60; i++)
      drive_hit(77, 1'b0);
    drive_marker();
    drive_idle(4);
    check_all("one bin");

    // Round 4: reset in mid-batch, then a full batch
    drive_batch(200, 0);
    rst = 1'b1;
    drive_idle(3);
    rst = 1'b0;
    reference_clear();
    marker_reserves.delete();
    marker_next_free.delete();
    probe_cycles.delete();
    if (touched != '0)
      fail("touched not cleared by reset in mid-batch");
    drive_batch(1200, 0);
    check_all("after reset");
    pulse_batch_reset();

    // Round 5: the check itself fails on a corrupted reference
    drive_batch(50, 0);
    begin
      int saved;
      saved = errors;
      ref_next_free++;
      check_all("corrupted reference (must fail)");
      if (errors == saved) begin
        $display("ERROR: the check missed a corrupted reference");
        errors = saved + 1;
      end else begin
        errors = saved;
        ref_next_free--;
      end
    end

    $display("blw: %0d appends, %0d markers, %0d probes checked", appends_sent, markers_checked, probes_checked);
    if (errors == 0)
      $display("PASS tb_blw");
    else
      $error("FAIL tb_blw: %0d errors", errors);
    $finish;
  end

endmodule
