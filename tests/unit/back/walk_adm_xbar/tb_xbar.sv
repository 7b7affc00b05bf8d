// Append crossbar unit bench
module tb_xbar;
  import afbin_pkg::*;

  localparam int WALKER_PAIRS = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic                         order_push = 1'b0;
  logic [2:0]                   order_viewport;
  logic [LANE_BITS-1:0] order_lane;
  logic [NUM_LANES-1:0]     hit_valid;
  logic [NUM_LANES-1:0]     hit_ready;
  hit_t [NUM_LANES-1:0]     hit;
  logic [NUM_VIEWPORTS-1:0] append_valid;
  logic [NUM_VIEWPORTS-1:0] append_ready;
  hit_t [NUM_VIEWPORTS-1:0] append;

  afbin_xbar dut (.*, .scan_en(1'b0));

  always #5 clk = ~clk;

  // Pairs in admission order; a pair's items are its hits, then its marker
  typedef struct {
    int         lane;
    logic [2:0] viewport;
    int         hits;
    int         sent;
    longint     ready_cycle;
  } pair_t;

  pair_t  pairs [$];
  // Lane lists as ring buffers: arrays of queues over three lanes misbehave in the simulator
  int     lane_pairs [NUM_LANES][8];
  int     lane_head [NUM_LANES];
  int     viewport_pairs [NUM_VIEWPORTS][$];
  int     viewport_sent [NUM_VIEWPORTS];
  int     lane_outstanding [NUM_LANES];
  int     next_push = 0;
  int     errors = 0;
  int     appends = 0;
  int     markers = 0;
  longint cycle = 0;
  int     push_gap = 2;
  int     hit_gap = 2;
  int     append_gap = 2;
  int     load_delay = 3;
  bit     break_order = 1'b0;

  // Walkers: the head pair's next item, shown until taken

  function automatic hit_t item_of(input int index);
    hit_t h;
    h = '0;
    h.viewport = pairs[index].viewport;
    h.entry.id = 9'(index);
    h.reserve = 9'(pairs[index].hits);
    h.marker = pairs[index].sent == pairs[index].hits;
    h.bin = 8'(pairs[index].sent);
    return h;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      // walkers
      for (int l = 0; l < NUM_LANES; l++) begin
        logic showing;
        showing = hit_valid[l];
        if (hit_valid[l] && hit_ready[l]) begin
          int head_pair;
          head_pair = lane_pairs[l][lane_head[l]];
          if (pairs[head_pair].sent == pairs[head_pair].hits) begin
            lane_head[l] = (lane_head[l] + 1) % 8;
            lane_outstanding[l]--;
          end else begin
            pairs[head_pair].sent++;
          end
          showing = 1'b0;
        end
        if (!showing && lane_outstanding[l] != 0 && cycle >= pairs[lane_pairs[l][lane_head[l]]].ready_cycle
            && ($urandom % 8) >= 8'(hit_gap)) begin
          hit[l] <= item_of(lane_pairs[l][lane_head[l]]);
          showing = 1'b1;
        end
        hit_valid[l] <= showing;
      end
      // admission
      order_push <= 1'b0;
      if (next_push < pairs.size() && lane_outstanding[pairs[next_push].lane] < WALKER_PAIRS
          && ($urandom % 8) >= 8'(push_gap)) begin
        int push_lane;
        push_lane = pairs[next_push].lane;
        order_push <= 1'b1;
        order_viewport <= pairs[next_push].viewport;
        order_lane <= LANE_BITS'(push_lane);
        pairs[next_push].ready_cycle = cycle + 1 + load_delay;
        lane_pairs[push_lane][(lane_head[push_lane] + lane_outstanding[push_lane]) % 8] = next_push;
        lane_outstanding[push_lane]++;
        next_push++;
      end
      // writers
      for (int v = 0; v < NUM_VIEWPORTS; v++) begin
        if (append_valid[v] && append_ready[v]) begin
          int got;
          int want;
          got = int'(append[v].entry.id);
          want = viewport_pairs[v].size() != 0 ? viewport_pairs[v][0] : -1;
          if (break_order && want >= 0 && viewport_pairs[v].size() > 1)
            want = viewport_pairs[v][1];
          if (append[v].viewport != 3'(v) || got != want % 512) begin
            $display("ERROR cycle %0d: viewport %0d got pair %0d, expected pair %0d", cycle, v, got, want);
            errors++;
          end else if (append[v].marker != (viewport_sent[v] == pairs[want].hits)
                       || (!append[v].marker && int'(append[v].bin) != viewport_sent[v])) begin
            $display("ERROR cycle %0d: viewport %0d item %0d of pair %0d out of order", cycle, v, viewport_sent[v], got);
            errors++;
          end
          if (append[v].marker) begin
            if (viewport_pairs[v].size() != 0)
              void'(viewport_pairs[v].pop_front());
            viewport_sent[v] = 0;
            markers++;
          end else begin
            viewport_sent[v]++;
          end
          appends++;
        end
      end
    end
  end

  always @(negedge clk) begin
    for (int v = 0; v < NUM_VIEWPORTS; v++)
      append_ready[v] <= ($urandom % 8) >= 8'(append_gap);
  end

  // Next list of pairs
  task automatic add_pairs(input int count, input int max_hits, input logic lane_viewports);
    pair_t p;
    for (int i = 0; i < count; i++) begin
      p.lane = (pairs.size()) % NUM_LANES;
      p.viewport = lane_viewports ? 3'(p.lane) : 3'($urandom % (1 + $urandom % NUM_VIEWPORTS));
      p.hits = $urandom % (max_hits + 1);
      p.sent = 0;
      p.ready_cycle = 0;
      viewport_pairs[p.viewport].push_back(pairs.size());
      pairs.push_back(p);
    end
  endtask

  task automatic drain(input string name);
    longint start;
    start = cycle;
    while (next_push < pairs.size() || markers < pairs.size())
      @(posedge clk);
    $display("xbar: %s: %0d pairs, %0d appends, %0d cycles, %0d errors", name, pairs.size(), appends, cycle - start, errors);
  endtask

  longint parallel_cycles;
  int     parallel_hits;

  initial begin
    if ($test$plusargs("break_order"))
      break_order = 1'b1;
    for (int l = 0; l < NUM_LANES; l++) begin
      hit_valid[l] <= 1'b0;
      hit[l] <= '0;
      lane_head[l] = 0;
      lane_outstanding[l] = 0;
    end
    for (int v = 0; v < NUM_VIEWPORTS; v++)
      viewport_sent[v] = 0;
    $display("xbar: %0d lanes, order depth %0d", NUM_LANES, WALKER_PAIRS * NUM_LANES);
    repeat (4) @(posedge clk);
    rst = 1'b0;

    // Random viewports, hits and pressure; few viewports make lanes share them
    for (int round = 0; round < 4; round++) begin
      push_gap = round * 2;
      hit_gap = 3 - round;
      append_gap = round % 2 * 4;
      load_delay = round;
      add_pairs(3000, round < 2 ? 4 : 40, 1'b0);
      drain($sformatf("random %0d", round));
    end

    // Parallel lanes: each lane on its own viewport, no pressure
    push_gap = 0;
    hit_gap = 0;
    append_gap = 0;
    load_delay = 0;
    parallel_cycles = cycle;
    parallel_hits = 0;
    add_pairs(30 * NUM_LANES, 0, 1'b1);
    for (int i = pairs.size() - 30 * NUM_LANES; i < pairs.size(); i++) begin
      pairs[i].hits = 20;
      parallel_hits += 21;
    end
    drain("parallel lanes");
    parallel_cycles = cycle - parallel_cycles;
    if (parallel_cycles > parallel_hits / NUM_LANES + 200) begin
      $display("ERROR lanes on different viewports did not run in parallel (%0d cycles)", parallel_cycles);
      errors++;
    end

    if (markers != pairs.size() || appends == 0) begin
      $display("ERROR %0d markers for %0d pairs", markers, pairs.size());
      errors++;
    end
    if (errors != 0)
      $fatal(1, "xbar: FAIL, %0d errors", errors);
    $display("xbar: PASS");
    $finish;
  end

  initial begin
    #100000000;
    $fatal(1, "xbar: FAIL, watchdog (deadlock)");
  end

endmodule
