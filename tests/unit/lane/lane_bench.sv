// Lane bench against model vectors
module lane_bench;
  import afbin_pkg::*;

  // clocks and reset
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;
  always #23 pclk = ~pclk;

  // device under test
  logic        pair_valid = 1'b0;
  logic        pair_ready;
  pair_t       pair;
  fp32_t       guard_x;
  fp32_t       guard_y;
  logic        setup_valid;
  logic        setup_take = 1'b0;
  setup_t      setup;
  logic        table_wen = 1'b0;
  logic [5:0]  table_waddr = '0;
  logic [63:0] table_wdata = '0;
  logic [63:0] table_wmask = '0;
  logic [1:0]  table_busy;

  afbin_lane dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair(pair),
    .guard_x(guard_x),
    .guard_y(guard_y),
    .setup_valid(setup_valid),
    .setup_take(setup_take),
    .setup(setup),
    .pclk(pclk),
    .prst(rst),
    .table_wen(table_wen),
    .table_waddr(table_waddr),
    .table_wdata(table_wdata),
    .table_wmask(table_wmask),
    .table_busy(table_busy)
  );

  // run settings
  string folder;
  int    seed;
  int    take_percent;
  int    gap_max;
  int    not_last_min;
  int    errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("lane_bench: ERROR %s", text);
    end
  endtask

  // stimulus and expectations; sent_pairs keeps every pair for the checks on its result
  pair_t        pairs [$];
  pair_t        sent_pairs [$];
  logic [5:0]   table_addresses [$];
  logic [63:0]  table_words [$];
  string        expected [$];

  task automatic read_files();
    int    handle;
    string line;
    string kind;
    int    fields;
    logic [31:0] value [12];
    int    null_pair;
    int    probe;
    int    buffer;
    int    viewport;
    int    last;
    int    flags;
    int    primitive_id;
    logic [5:0]  address;
    logic [63:0] word;
    pair_t next;

    handle = $fopen({folder, "/lane.stim"}, "r");
    if (handle == 0) begin
      $fatal(1, "lane_bench: cannot open %s/lane.stim", folder);
    end
    while ($fgets(line, handle) > 0) begin
      kind = line.substr(0, 0);
      if (kind == "G") begin
        if ($sscanf(line, "G %h %h", guard_x, guard_y) != 2) begin
          $fatal(1, "lane_bench: bad line %s", line);
        end
      end else if (kind == "T") begin
        if ($sscanf(line, "T %h %h", address, word) != 2) begin
          $fatal(1, "lane_bench: bad line %s", line);
        end
        table_addresses.push_back(address);
        table_words.push_back(word);
      end else if (kind == "P") begin
        fields = $sscanf(line, "P %d %d %d %d %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h", null_pair, probe, buffer,
                         viewport, last, flags, primitive_id, value[0], value[1], value[2], value[3], value[4],
                         value[5], value[6], value[7], value[8], value[9], value[10], value[11]);
        if (fields != 19) begin
          $fatal(1, "lane_bench: bad line %s", line);
        end
        next.null_pair = 1'(null_pair);
        next.probe = 1'(probe);
        next.table_buf = 1'(buffer);
        next.viewport = 3'(viewport);
        next.flags = 8'(flags);
        next.last = 1'(last);
        next.id = 16'(primitive_id);
        for (int vertex = 0; vertex < 3; vertex++) begin
          next.v[vertex].x = value[4*vertex];
          next.v[vertex].y = value[4*vertex+1];
          next.v[vertex].z = value[4*vertex+2];
          next.v[vertex].w = value[4*vertex+3];
        end
        pairs.push_back(next);
        sent_pairs.push_back(next);
      end else if (kind != "X" && kind != "#") begin
        $fatal(1, "lane_bench: unknown line %s", line);
      end
    end
    $fclose(handle);

    handle = $fopen({folder, "/lane.exp"}, "r");
    if (handle == 0) begin
      $fatal(1, "lane_bench: cannot open %s/lane.exp", folder);
    end
    while ($fgets(line, handle) > 0) begin
      expected.push_back(line);
    end
    $fclose(handle);
    if (expected.size() != pairs.size()) begin
      $fatal(1, "lane_bench: %0d pairs but %0d expected results", pairs.size(), expected.size());
    end
  endtask

  // counts of the end-of-batch checks
  int not_last_results = 0;
  int eob_results = 0;

  // compare one result with its expected line
  task automatic check_result(int number, setup_t got, string line, pair_t sent, int at_cycle);
    int probe;
    int extended;
    int eob;
    int viewport;
    logic [3:0] box [4];
    logic [8:0] reserve;
    logic [24:0] edge_a [3];
    logic [24:0] edge_b [3];
    logic [50:0] edge_c [3];
    logic [511:0] record;
    int fields;
    string where;

    where = $sformatf("cycle %0d: result %0d (primitive %04h, viewport %0d, last %0d, flags %02h)", at_cycle, number,
                      sent.id, sent.viewport, sent.last, sent.flags);

    // End of batch belongs to the primitive's last pair only, whatever the expectation says.
    if (!sent.last) begin
      not_last_results++;
    end
    if (got.eob === 1'b1) begin
      eob_results++;
    end
    if (!sent.last && got.eob !== 1'b0) begin
      fail($sformatf("%s: end of batch %b on a pair that is not its primitive's last", where, got.eob));
    end

    if (line.substr(0, 0) == "N") begin
      if ($sscanf(line, "N %d %d %d", probe, eob, viewport) != 3) begin
        $fatal(1, "lane_bench: bad expected line %s", line);
      end
      if (!got.null_pair || got.probe !== 1'(probe) || got.eob !== 1'(eob) || got.viewport !== 3'(viewport)) begin
        fail($sformatf("%s: want null probe %0d eob %0d viewport %0d, got null %b probe %b eob %b viewport %0d extended %b",
                       where, probe, eob, viewport, got.null_pair, got.probe, got.eob, got.viewport, got.extended));
      end
      return;
    end
    fields = $sscanf(line, "S %d %d %d %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", probe, extended, eob, viewport,
                     box[0], box[1], box[2], box[3], reserve, edge_a[0], edge_b[0], edge_c[0], edge_a[1], edge_b[1],
                     edge_c[1], edge_a[2], edge_b[2], edge_c[2], record);
    if (fields != 19) begin
      $fatal(1, "lane_bench: bad expected line %s", line);
    end
    if (got.null_pair !== 1'b0 || got.extended !== 1'(extended) || got.probe !== 1'(probe) || got.eob !== 1'(eob)
        || got.viewport !== 3'(viewport)) begin
      fail($sformatf("%s: want pair extended %0d probe %0d eob %0d viewport %0d, got null %b extended %b probe %b eob %b viewport %0d",
                     where, extended, probe, eob, viewport, got.null_pair, got.extended, got.probe, got.eob, got.viewport));
      return;
    end
    if ({got.bx0, got.bx1, got.by0, got.by1} !== {box[0], box[1], box[2], box[3]} || got.reserve !== reserve) begin
      fail($sformatf("%s: box %h %h %h %h reserve %0d, want %h %h %h %h reserve %0d", where, got.bx0, got.bx1,
                     got.by0, got.by1, got.reserve, box[0], box[1], box[2], box[3], reserve));
    end
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      if (got.edge_a[edge_index] !== edge_a[edge_index] || got.edge_b[edge_index] !== edge_b[edge_index]
          || got.edge_c[edge_index] !== edge_c[edge_index]) begin
        fail($sformatf("%s: edge %0d got %h %h %h, want %h %h %h", where, edge_index, got.edge_a[edge_index],
                       got.edge_b[edge_index], got.edge_c[edge_index], edge_a[edge_index], edge_b[edge_index],
                       edge_c[edge_index]));
      end
    end
    if (got.record !== record) begin
      fail($sformatf("%s: record\n  got  %h\n  want %h", where, got.record, record));
    end
  endtask

  // cycle counter
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pair driver, on the falling edge
  int sent = 0;
  int accept_cycle [$];
  int last_accept = -100;

  initial begin
    wait (!rst);
    repeat (4 + 2 * 64) @(posedge pclk);
    repeat (10) @(posedge clk);
    while (pairs.size() != 0) begin
      int gap;
      gap = (gap_max == 0) ? 0 : $urandom_range(gap_max);
      if ($urandom_range(99) < 80) begin
        gap = 0;
      end
      repeat (gap) @(negedge clk);
      @(negedge clk);
      pair = pairs.pop_front();
      pair_valid = 1'b1;
      @(posedge clk);
      while (!pair_ready) begin
        @(posedge clk);
      end
      accept_cycle.push_back(cycle);
      sent++;
      @(negedge clk);
      pair_valid = 1'b0;
      pair = 'x;
    end
  end

  // table writes on pclk
  initial begin
    wait (!rst);
    repeat (4) @(posedge pclk);
    while (table_addresses.size() != 0) begin
      @(negedge pclk);
      table_wen = 1'b1;
      table_waddr = table_addresses.pop_front();
      table_wdata = table_words.pop_front();
      table_wmask = '1;
    end
    @(negedge pclk);
    table_wen = 1'b0;
  end

  // admission stand-in: takes at random
  always @(negedge clk) begin
    setup_take = setup_valid & ($urandom_range(99) < take_percent);
  end

  // protocol checks on the rising edge
  int          received = 0;
  int          reads_left = 0;
  logic        reads_buffer = 1'b0;
  int          read_word = 0;
  logic [2:0]  reads_viewport = 3'd0;
  logic        held = 1'b0;
  setup_t      held_setup;
  int          latency_least = 1000;
  int          latency_most = 0;
  int          result_start [$];
  logic        new_result;
  logic        was_valid = 1'b0;
  logic        was_taken = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      // control outputs and macro controls are never unknown after reset
      if ($isunknown({pair_ready, setup_valid, table_busy, dut.u_table.u_macro.ren_in})
          || (dut.u_table.u_macro.ren_in && $isunknown(dut.u_table.u_macro.raddr_in))) begin
        fail($sformatf("cycle %0d: unknown control output", cycle));
      end

      // at most one pair every 3 cycles
      if (pair_valid && pair_ready) begin
        if (cycle - last_accept < 3) begin
          fail($sformatf("cycle %0d: pairs accepted %0d cycles apart", cycle, cycle - last_accept));
        end
        last_accept = cycle;
      end

      // table reads: word 0 with the handshake, words 1 and 2 after, busy until then
      if (table_busy !== ((reads_left > 0) ? (2'b01 << reads_buffer) : 2'b00)) begin
        fail($sformatf("cycle %0d: table_busy %b with %0d reads left of buffer %0d", cycle, table_busy, reads_left, reads_buffer));
      end
      if (dut.u_table.u_macro.ren_in) begin
        if (pair_valid && pair_ready) begin
          if (reads_left != 0 || dut.u_table.u_macro.raddr_in !== {pair.table_buf, pair.viewport, 2'd0}) begin
            fail($sformatf("cycle %0d: first read at %h", cycle, dut.u_table.u_macro.raddr_in));
          end
          reads_left = 2;
          reads_buffer = pair.table_buf;
          reads_viewport = pair.viewport;
          read_word = 1;
        end else begin
          if (reads_left == 0 || dut.u_table.u_macro.raddr_in !== {reads_buffer, reads_viewport, 2'(read_word)}) begin
            fail($sformatf("cycle %0d: unexpected read at %h", cycle, dut.u_table.u_macro.raddr_in));
          end
          reads_left--;
          read_word++;
        end
      end else if (pair_valid && pair_ready && !pair.null_pair) begin
        fail($sformatf("cycle %0d: accepted pair without a table read", cycle));
      end

      // a held result does not change
      if (held && setup !== held_setup) begin
        fail($sformatf("cycle %0d: result changed while held", cycle));
      end

      // latency from acceptance to the first cycle of setup_valid
      new_result = setup_valid && (!was_valid || was_taken);
      if (new_result) begin
        int latency;
        latency = cycle - accept_cycle[received];
        if (latency < latency_least) begin
          latency_least = latency;
        end
        if (latency > latency_most) begin
          latency_most = latency;
        end
      end
      was_valid = setup_valid;
      was_taken = setup_take;

      // results in order
      if (setup_valid && setup_take) begin
        if (received >= expected.size()) begin
          fail($sformatf("cycle %0d: result beyond the last pair", cycle));
        end else begin
          check_result(received, setup, expected[received], sent_pairs[received], cycle);
        end
        received++;
        if (received % 1000 == 0) begin
          $display("lane_bench: %0d results checked, %0d errors", received, errors);
        end
      end
      held = setup_valid && !setup_take;
      held_setup = setup;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "lane_bench: +vectors=FOLDER is required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("take=%d", take_percent)) begin
      take_percent = 100;
    end
    if (!$value$plusargs("gap=%d", gap_max)) begin
      gap_max = 0;
    end
    if (!$value$plusargs("not_last_min=%d", not_last_min)) begin
      not_last_min = 0;
    end
    void'($urandom(seed));
    read_files();
    $display("lane_bench: %0d pairs, take %0d%%, gaps up to %0d cycles, seed %0d", pairs.size(), take_percent, gap_max, seed);
    repeat (8) @(posedge clk);
    rst = 1'b0;
    fork
      begin
        wait (received == expected.size());
        repeat (60) @(posedge clk);
      end
      begin
        repeat (200 * expected.size() + 20000) @(posedge clk);
        fail($sformatf("time-out with %0d of %0d results", received, expected.size()));
      end
    join_any
    if (setup_valid) begin
      fail("result left over after the last pair");
    end
    $display("lane_bench: %0d pairs sent, %0d results checked, latency %0d to %0d cycles, %0d cycles from first to last acceptance",
             sent, received, latency_least, latency_most, accept_cycle[accept_cycle.size()-1] - accept_cycle[0]);
    $display("lane_bench: %0d results of pairs that are not their primitive's last, %0d results with end of batch",
             not_last_results, eob_results);
    // a run of whole primitives must have checked its pairs that are not last
    if (not_last_results < not_last_min) begin
      fail($sformatf("%0d results of pairs that are not last, expected at least %0d", not_last_results, not_last_min));
    end
    // a result that never waited comes 20 cycles after acceptance, the lane's latency line
    if (latency_least != 20) begin
      fail($sformatf("least latency %0d cycles, expected 20", latency_least));
    end
    if (errors != 0 || received != expected.size()) begin
      $display("lane_bench: FAIL, %0d errors", errors);
      $fatal(1, "lane_bench: errors");
    end
    $display("lane_bench: PASS");
    $finish;
  end

endmodule
