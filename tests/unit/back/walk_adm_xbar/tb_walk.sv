// Bin walker unit bench
module tb_walk;
  import afbin_pkg::*;

  logic   clk = 1'b0;
  logic   rst = 1'b1;
  logic   ready;
  logic   load = 1'b0;
  setup_t setup;
  entry_t entry;
  logic   hit_valid;
  logic   hit_ready = 1'b0;
  hit_t   hit;

  afbin_walk dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .ready     (ready),
    .load      (load),
    .setup     (setup),
    .entry     (entry),
    .hit_valid (hit_valid),
    .hit_ready (hit_ready),
    .hit       (hit)
  );

  always #5 clk = ~clk;

  // Expected pairs, oldest first
  typedef struct {
    logic [255:0] hit_bins;
    entry_t       entry;
    logic [2:0]   viewport;
    logic         probe;
    logic [8:0]   reserve;
    longint       load_cycle;
    logic         timed;
    logic         one_bin;
  } expected_t;

  expected_t  expected [$];
  logic [255:0] seen;
  longint cycle = 0;
  longint first_hit_cycle = -1;
  int     errors = 0;
  int     pairs_done = 0;
  int     hits_seen = 0;
  int     pairs_with_hits = 0;
  int     timed_pairs = 0;
  int     worst_first_hit = 0;
  int     worst_one_bin_marker = 0;
  int     worst_empty_marker = 0;
  int     worst_group_found = 0;
  bit     break_reference = 1'b0;

  // Bin hit test of the specification, brute force
  function automatic logic bin_hits(input setup_t s, input int bx, input int by);
    longint a;
    longint b;
    longint c;
    longint kx;
    longint ky;
    if (bx < s.bx0 || bx > s.bx1 || by < s.by0 || by > s.by1)
      return 1'b0;
    for (int k = 0; k < 3; k++) begin
      a = longint'($signed(s.edge_a[k]));
      b = longint'($signed(s.edge_b[k]));
      c = longint'($signed(s.edge_c[k]));
      kx = (a > 0) ? longint'(bx) + 1 : longint'(bx);
      ky = (b > 0) ? longint'(by) + 1 : longint'(by);
      if (a * (kx << 14) + b * (ky << 14) + c < 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic longint clamp16(input longint v);
    longint q;
    q = v >>> 14;
    if (q < 0)
      return 0;
    if (q > 15)
      return 15;
    return q;
  endfunction

  function automatic longint rand_range(input longint low, input longint high);
    longint span;
    span = high - low + 1;
    return low + longint'({$urandom, $urandom} % span);
  endfunction

  // Lane setup of an ordinary pair from 16.8 vertices; 0 when the lane would give a null token
  function automatic logic make_setup(input longint x [3], input longint y [3], output setup_t s);
    longint area2;
    longint sign;
    longint xmin;
    longint xmax;
    longint ymin;
    longint ymax;
    longint a;
    longint b;
    int i;
    int j;
    s = '0;
    area2 = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0]);
    if (area2 == 0)
      return 1'b0;
    xmin = x[0];
    xmax = x[0];
    ymin = y[0];
    ymax = y[0];
    for (int v = 1; v < 3; v++) begin
      if (x[v] < xmin) xmin = x[v];
      if (x[v] > xmax) xmax = x[v];
      if (y[v] < ymin) ymin = y[v];
      if (y[v] > ymax) ymax = y[v];
    end
    if (xmax < 0 || xmin >= (1 << 18) || ymax < 0 || ymin >= (1 << 18))
      return 1'b0;
    s.bx0 = 4'(clamp16(xmin));
    s.bx1 = 4'(clamp16(xmax));
    s.by0 = 4'(clamp16(ymin));
    s.by1 = 4'(clamp16(ymax));
    s.reserve = 9'((int'(s.bx1) - int'(s.bx0) + 1) * (int'(s.by1) - int'(s.by0) + 1));
    sign = (area2 > 0) ? 1 : -1;
    for (int k = 0; k < 3; k++) begin
      i = k;
      j = (k + 1) % 3;
      a = sign * (y[i] - y[j]);
      b = sign * (x[j] - x[i]);
      s.edge_a[k] = 25'(a);
      s.edge_b[k] = 25'(b);
      s.edge_c[k] = 51'(-(a * x[i] + b * y[i]));
    end
    return 1'b1;
  endfunction

  // Random triangle of a given kind
  task automatic random_triangle(input int kind, output longint x [3], output longint y [3]);
    longint cx;
    longint cy;
    longint r;
    longint dx;
    longint dy;
    longint w;
    case (kind)
      0: begin
        for (int v = 0; v < 3; v++) begin
          x[v] = rand_range(-(1 << 17), 5 << 17);
          y[v] = rand_range(-(1 << 17), 5 << 17);
        end
      end
      1: begin
        for (int v = 0; v < 3; v++) begin
          x[v] = rand_range(0, 1 << 18);
          y[v] = rand_range(0, 1 << 18);
        end
      end
      2: begin
        cx = rand_range(0, 1 << 18);
        cy = rand_range(0, 1 << 18);
        case ($urandom % 3)
          0: r = 1 << 10;
          1: r = 1 << 13;
          default: r = 1 << 15;
        endcase
        for (int v = 0; v < 3; v++) begin
          x[v] = cx + rand_range(-r, r);
          y[v] = cy + rand_range(-r, r);
        end
      end
      3: begin
        // huge: mostly vertex-less overlaps, with large constants
        for (int v = 0; v < 3; v++) begin
          x[v] = rand_range(-(1 << 23), (1 << 23) - 1);
          y[v] = rand_range(-(1 << 23), (1 << 23) - 1);
        end
      end
      4: begin
        // sliver
        cx = rand_range(-(1 << 19), 3 << 19);
        cy = rand_range(-(1 << 19), 3 << 19);
        dx = rand_range(-(1 << 20), 1 << 20);
        dy = rand_range(-(1 << 20), 1 << 20);
        case ($urandom % 4)
          0: w = 1;
          1: w = 5;
          2: w = 60;
          default: w = 400;
        endcase
        x[0] = cx;
        y[0] = cy;
        x[1] = cx + dx;
        y[1] = cy + dy;
        x[2] = cx + dx + rand_range(-w, w);
        y[2] = cy + dy + rand_range(-w, w);
      end
      5: begin
        // inside one bin
        cx = rand_range(0, 15) << 14;
        cy = rand_range(0, 15) << 14;
        for (int v = 0; v < 3; v++) begin
          x[v] = cx + rand_range(0, (1 << 14) - 1);
          y[v] = cy + rand_range(0, (1 << 14) - 1);
        end
      end
      default: begin
        // covers the whole viewport
        x[0] = rand_range(-(1 << 22), -(1 << 21));
        y[0] = rand_range(-(1 << 22), -(1 << 21));
        x[1] = rand_range(1 << 21, 1 << 22);
        y[1] = rand_range(-(1 << 20), 0);
        x[2] = rand_range(-(1 << 20), 0);
        y[2] = rand_range(1 << 21, 1 << 22);
      end
    endcase
  endtask

  // Next pair: ordinary of a random kind, or extended
  task automatic next_pair(input int kind, output setup_t s);
    longint x [3];
    longint y [3];
    if (kind < 0) begin
      s = '0;
      for (int k = 0; k < 3; k++) begin
        s.edge_a[k] = 25'($urandom);
        s.edge_b[k] = 25'($urandom);
        s.edge_c[k] = 51'({$urandom, $urandom});
      end
      s.extended = 1'b1;
      s.bx1 = 4'd15;
      s.by1 = 4'd15;
      s.reserve = 9'd256;
    end else begin
      do
        random_triangle(kind, x, y);
      while (!make_setup(x, y, s));
    end
    s.probe = 1'($urandom);
    s.eob = 1'($urandom);
    s.viewport = 3'($urandom);
    s.record = {16{$urandom}};
  endtask

  // Load one pair when the walker is ready
  task automatic load_pair(input setup_t s, input logic timed);
    expected_t p;
    entry_t e;
    e.extended = s.extended;
    e.id = 9'($urandom);
    @(negedge clk);
    while (!ready)
      @(negedge clk);
    p.hit_bins = '0;
    for (int by = 0; by < 16; by++) begin
      for (int bx = 0; bx < 16; bx++) begin
        p.hit_bins[by * 16 + bx] = s.extended ? 1'b1 : bin_hits(s, bx, by);
      end
    end
    if (break_reference && p.hit_bins != '0)
      p.hit_bins[$urandom % 256] = ~p.hit_bins[$urandom % 256];
    p.entry = e;
    p.viewport = s.viewport;
    p.probe = s.probe;
    p.reserve = s.reserve;
    p.load_cycle = cycle;
    p.timed = timed;
    p.one_bin = ~s.extended & (s.bx0 == s.bx1) & (s.by0 == s.by1);
    expected.push_back(p);
    setup = s;
    entry = e;
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    setup = 'x;
    entry = 'x;
  endtask

  // Cycle count and output checks
  always @(posedge clk) begin
    cycle <= cycle + 1;
    // the first hit group is queued by the last descent level
    if (!rst && dut.star_found && dut.push && expected.size() != 0 && expected[$].timed
        && cycle - expected[$].load_cycle > longint'(worst_group_found))
      worst_group_found = int'(cycle - expected[$].load_cycle);
    if (!rst && hit_valid && hit_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: output with no pair loaded", cycle);
        errors++;
      end else if (!hit.marker) begin
        if (hit.viewport != expected[0].viewport || hit.entry != expected[0].entry || hit.probe != expected[0].probe) begin
          $display("ERROR cycle %0d: hit fields differ from the pair", cycle);
          errors++;
        end
        if (!expected[0].hit_bins[hit.bin]) begin
          $display("ERROR cycle %0d: bin %0d is not a hit of the pair", cycle, hit.bin);
          errors++;
        end
        if (seen[hit.bin]) begin
          $display("ERROR cycle %0d: bin %0d sent twice", cycle, hit.bin);
          errors++;
        end
        if (seen == '0) begin
          first_hit_cycle = cycle;
          pairs_with_hits++;
        end
        seen[hit.bin] = 1'b1;
        hits_seen++;
      end else begin
        if (seen != expected[0].hit_bins) begin
          $display("ERROR cycle %0d: marker with %0d of %0d hits sent", cycle, $countones(seen), $countones(expected[0].hit_bins));
          errors++;
        end
        if (hit.viewport != expected[0].viewport || hit.reserve != expected[0].reserve || hit.probe != expected[0].probe) begin
          $display("ERROR cycle %0d: marker fields differ from the pair", cycle);
          errors++;
        end
        if (expected[0].timed) begin
          timed_pairs++;
          if (seen != '0 && first_hit_cycle - expected[0].load_cycle > longint'(worst_first_hit))
            worst_first_hit = int'(first_hit_cycle - expected[0].load_cycle);
          if (expected[0].one_bin && cycle - expected[0].load_cycle > longint'(worst_one_bin_marker))
            worst_one_bin_marker = int'(cycle - expected[0].load_cycle);
          if (seen == '0 && cycle - expected[0].load_cycle > longint'(worst_empty_marker))
            worst_empty_marker = int'(cycle - expected[0].load_cycle);
        end
        seen = '0;
        pairs_done++;
        void'(expected.pop_front());
      end
    end
  end

  // Back-pressure: random, or held high in timed phases
  logic pressure = 1'b1;

  always @(negedge clk) begin
    hit_ready <= pressure ? ($urandom % 4 != 0) : 1'b1;
  end

  int pairs_per_kind;
  int throughput_pairs;
  longint throughput_start;
  longint throughput_cycles;
  int walk_done;
  setup_t s;

  initial begin
    seen = '0;
    if ($test$plusargs("break_reference"))
      break_reference = 1'b1;
    if (!$value$plusargs("pairs=%d", pairs_per_kind))
      pairs_per_kind = 400;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    @(posedge clk);

    // Random pairs of every kind under random back-pressure
    for (int kind = -1; kind < 7; kind++) begin
      for (int n = 0; n < pairs_per_kind; n++) begin
        next_pair(kind, s);
        load_pair(s, 1'b0);
        repeat ($urandom % 3) @(posedge clk);
      end
      while (expected.size() != 0)
        @(posedge clk);
      $display("walk: kind %0d done, %0d pairs, %0d hits, %0d errors", kind, pairs_done, hits_seen, errors);
    end

    // Latency: one pair at a time, output always taken
    pressure = 1'b0;
    for (int kind = 0; kind < 7; kind++) begin
      for (int n = 0; n < pairs_per_kind / 4; n++) begin
        next_pair(kind, s);
        load_pair(s, 1'b1);
        while (expected.size() != 0)
          @(posedge clk);
        @(posedge clk);
      end
    end
    $display("walk: latency phase done, %0d timed pairs, worst first hit %0d cycles after load", timed_pairs, worst_first_hit);
    $display("walk: worst marker of a one-bin pair %0d, of a pair without hits %0d cycles after load", worst_one_bin_marker, worst_empty_marker);
    $display("walk: worst first hit group queued %0d cycles after load", worst_group_found);

    // Throughput: one-bin pairs back to back
    throughput_pairs = 300;
    throughput_start = cycle;
    for (int n = 0; n < throughput_pairs; n++) begin
      next_pair(5, s);
      load_pair(s, 1'b0);
    end
    while (expected.size() != 0)
      @(posedge clk);
    throughput_cycles = cycle - throughput_start;
    $display("walk: %0d one-bin pairs in %0d cycles", throughput_pairs, throughput_cycles);

    // Verdict
    if (worst_first_hit > 3) begin
      $display("ERROR first hit %0d cycles after load, bound 3", worst_first_hit);
      errors++;
    end
    if (worst_group_found > 2) begin
      $display("ERROR first hit group queued %0d cycles after load, bound 2", worst_group_found);
      errors++;
    end
    if (worst_one_bin_marker > 2) begin
      $display("ERROR one-bin marker %0d cycles after load, bound 2", worst_one_bin_marker);
      errors++;
    end
    if (throughput_cycles > 3 * throughput_pairs + 8) begin
      $display("ERROR one-bin pairs slower than one per 3 cycles");
      errors++;
    end
    if (pairs_with_hits == 0 || timed_pairs == 0) begin
      $display("ERROR nothing was checked");
      errors++;
    end
    walk_done = pairs_done;
    $display("walk: %0d pairs, %0d with hits, %0d hits checked", walk_done, pairs_with_hits, hits_seen);
    if (errors != 0)
      $fatal(1, "walk: FAIL, %0d errors", errors);
    $display("walk: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #100000000;
    $fatal(1, "walk: FAIL, watchdog");
  end

endmodule
