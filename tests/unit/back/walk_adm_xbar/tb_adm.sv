// Admission unit bench
module tb_adm;
  import afbin_pkg::*;


  logic clk = 1'b0;
  logic rst = 1'b1;
  logic   [NUM_LANES-1:0] setup_valid;
  logic   [NUM_LANES-1:0] setup_take;
  setup_t [NUM_LANES-1:0] setup;
  logic   [NUM_LANES-1:0] walk_ready;
  logic   [NUM_LANES-1:0] walk_load;
  entry_t                 walk_entry;
  logic         rec_we;
  logic [8:0]   rec_id;
  logic [255:0] rec_data;
  logic                         order_push;
  logic [2:0]                   order_viewport;
  logic [LANE_BITS-1:0] order_lane;
  logic [NUM_VIEWPORTS-1:0]       marker_done;
  logic [NUM_VIEWPORTS-1:0][8:0]  marker_reserve;
  logic [NUM_VIEWPORTS-1:0][9:0]  next_free;
  logic release_start;
  logic release_empty;
  logic release_done;
  logic batch_reset;
  logic pair_admitted;

  afbin_adm dut (.*, .scan_en(1'b0));

  always #5 clk = ~clk;

  // Tokens in issue order, with the batch and record ID the specification's admission rule gives them
  typedef struct {
    logic         null_pair;
    logic         extended;
    logic         eob;
    logic [2:0]   viewport;
    logic [8:0]   reserve;
    int           allocated;
    logic [511:0] record;
    int           batch;
    int           id;
  } token_t;

  token_t tokens [$];
  logic   batch_empty [$];
  int     errors = 0;
  longint cycle = 0;
  int     chunk_limit = NUM_CHUNKS;

  // Close in front when, with every older pair finished, the pair does not fit
  task automatic reference();
    int batch;
    int ids_used;
    int chunks_used [NUM_VIEWPORTS];
    logic empty;
    batch = 0;
    ids_used = 0;
    empty = 1'b1;
    for (int v = 0; v < NUM_VIEWPORTS; v++)
      chunks_used[v] = 0;
    batch_empty.delete();
    foreach (tokens[i]) begin
      if (!tokens[i].null_pair) begin
        if (ids_used + (tokens[i].extended ? 2 : 1) > NUM_RECORDS || chunks_used[tokens[i].viewport] + int'(tokens[i].reserve) > chunk_limit) begin
          batch_empty.push_back(empty);
          batch++;
          ids_used = 0;
          empty = 1'b1;
          for (int v = 0; v < NUM_VIEWPORTS; v++)
            chunks_used[v] = 0;
        end
        tokens[i].id = ids_used;
        ids_used += tokens[i].extended ? 2 : 1;
        chunks_used[tokens[i].viewport] += tokens[i].allocated;
        empty = 1'b0;
      end
      tokens[i].batch = batch;
      if (tokens[i].eob) begin
        batch_empty.push_back(empty);
        batch++;
        ids_used = 0;
        empty = 1'b1;
        for (int v = 0; v < NUM_VIEWPORTS; v++)
          chunks_used[v] = 0;
      end
    end
  endtask

  function automatic token_t make_pair(input logic [2:0] viewport, input logic extended, input int reserve,
                                       input int allocated, input logic eob);
    token_t t;
    t.null_pair = 1'b0;
    t.extended = extended;
    t.eob = eob;
    t.viewport = viewport;
    t.reserve = 9'(reserve);
    t.allocated = allocated;
    t.record = {16{$urandom}};
    t.batch = -1;
    t.id = -1;
    return t;
  endfunction

  function automatic token_t make_null(input logic eob);
    token_t t;
    t = make_pair(3'd0, 1'b0, 0, 0, eob);
    t.null_pair = 1'b1;
    return t;
  endfunction

  // Lanes: tokens go to lanes in rotation, continued from list to list; a result stays valid until taken
  int     lane_offset = 0;
  int     lane_next [NUM_LANES];
  logic   lane_shown [NUM_LANES];
  int     lane_gap = 4;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      setup_valid[l] = lane_shown[l];
      setup[l] = '0;
      if (lane_shown[l]) begin
        setup[l].null_pair = tokens[lane_next[l]].null_pair;
        setup[l].extended = tokens[lane_next[l]].extended;
        setup[l].eob = tokens[lane_next[l]].eob;
        setup[l].viewport = tokens[lane_next[l]].viewport;
        setup[l].reserve = tokens[lane_next[l]].reserve;
        setup[l].record = tokens[lane_next[l]].record;
      end
    end
  end

  // Walkers: ready at random
  int walk_busy = 4;

  always @(negedge clk) begin
    for (int l = 0; l < NUM_LANES; l++)
      walk_ready[l] <= ($urandom % 8) >= 8'(walk_busy);
  end

  // Writers: per viewport, in admission order, allocate then pass the marker
  typedef struct {
    int reserve;
    int allocated;
  } flight_t;

  flight_t flights [NUM_VIEWPORTS][$];
  int      in_flight = 0;
  int      marker_pace = 2;

  // Expected record writes, and the check of each take
  int     next_token = 0;
  int     release_count = 0;
  int     pairs_admitted = 0;
  int     pulses = 0;
  int     expected_lane = 0;
  int     release_wait = -1;
  logic   reset_due = 1'b0;
  int     reset_wait = 0;
  int     closes_in_front = 0;
  int     waits_on_chunks = 0;
  logic [9:0] rec_expected_id [$];
  logic [255:0] rec_expected_data [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      // takes
      for (int l = 0; l < NUM_LANES; l++) begin
        if (setup_take[l] && !setup_valid[l]) begin
          $display("ERROR cycle %0d: take of lane %0d without a result", cycle, l);
          errors++;
        end
        if (walk_load[l] && (!setup_take[l] || !walk_ready[l])) begin
          $display("ERROR cycle %0d: load of lane %0d without take or ready walker", cycle, l);
          errors++;
        end
      end
      if ($countones(setup_take) > 1) begin
        $display("ERROR cycle %0d: two takes", cycle);
        errors++;
      end
      if (setup_take != '0) begin
        token_t t;
        int taken;
        taken = 0;
        for (int k = 0; k < NUM_LANES; k++)
          if (setup_take[k])
            taken = k;
        t = tokens[lane_next[taken]];
        if (taken != expected_lane || lane_next[taken] != next_token) begin
          $display("ERROR cycle %0d: take of lane %0d out of rotation", cycle, taken);
          errors++;
        end
        if (t.batch != release_count) begin
          $display("ERROR cycle %0d: token %0d taken in batch %0d, the rule gives %0d", cycle, lane_next[taken], release_count, t.batch);
          errors++;
        end
        if (t.null_pair) begin
          if (walk_load != '0 || order_push) begin
            $display("ERROR cycle %0d: null token loaded or ordered", cycle);
            errors++;
          end
        end else begin
          if (!walk_load[taken] || !order_push || order_viewport != t.viewport || int'(order_lane) != taken) begin
            $display("ERROR cycle %0d: pair not loaded and ordered with its viewport and lane", cycle);
            errors++;
          end
          if (walk_entry.extended != t.extended || int'(walk_entry.id) != t.id) begin
            $display("ERROR cycle %0d: entry {%0d, %0d}, expected {%0d, %0d}", cycle, walk_entry.extended, walk_entry.id, t.extended, t.id);
            errors++;
          end
          rec_expected_id.push_back(10'(t.id));
          rec_expected_data.push_back(t.record[255:0]);
          if (t.extended) begin
            rec_expected_id.push_back(10'(t.id + 1));
            rec_expected_data.push_back(t.record[511:256]);
          end
          flights[t.viewport].push_back('{int'(t.reserve), t.allocated});
          in_flight++;
          pairs_admitted++;
        end
        next_token++;
        expected_lane = (taken + 1) % NUM_LANES;
        lane_shown[taken] <= 1'b0;
        lane_next[taken] += NUM_LANES;
      end
      if ((walk_load != '0 || order_push) && setup_take == '0) begin
        $display("ERROR cycle %0d: load or order without a take", cycle);
        errors++;
      end
      // record writes
      if (rec_we) begin
        if (rec_expected_id.size() == 0 || {1'b0, rec_id} != rec_expected_id[0] || rec_data != rec_expected_data[0]) begin
          $display("ERROR cycle %0d: record write %0d differs", cycle, rec_id);
          errors++;
        end
        if (rec_expected_id.size() != 0) begin
          void'(rec_expected_id.pop_front());
          void'(rec_expected_data.pop_front());
        end
      end
      if (pair_admitted)
        pulses++;
      // release
      if (release_start) begin
        if (in_flight != 0) begin
          $display("ERROR cycle %0d: release with %0d pairs in flight", cycle, in_flight);
          errors++;
        end
        if (release_count >= batch_empty.size() || release_empty != batch_empty[release_count]) begin
          $display("ERROR cycle %0d: release %0d empty flag %0d", cycle, release_count, release_empty);
          errors++;
        end
        for (int k = 0; k < next_token; k++) begin
          if (tokens[k].batch > release_count) begin
            $display("ERROR cycle %0d: token %0d of a later batch taken before release %0d", cycle, k, release_count);
            errors++;
          end
        end
        if (next_token < tokens.size() && tokens[next_token].batch == release_count) begin
          $display("ERROR cycle %0d: release %0d before token %0d of its batch", cycle, release_count, next_token);
          errors++;
        end
        release_count++;
        release_wait = 1 + $urandom % 20;
      end
      if (batch_reset) begin
        if (!reset_due) begin
          $display("ERROR cycle %0d: batch reset without release done", cycle);
          errors++;
        end
        reset_due = 1'b0;
        for (int v = 0; v < NUM_VIEWPORTS; v++)
          next_free[v] <= '0;
      end else if (reset_due) begin
        reset_wait++;
        if (reset_wait > 4) begin
          $display("ERROR cycle %0d: no batch reset after release done", cycle);
          errors++;
          reset_due = 1'b0;
        end
      end
      release_done <= 1'b0;
      if (release_wait > 0) begin
        release_wait--;
        if (release_wait == 0) begin
          release_done <= 1'b1;
          release_wait = -1;
          reset_due = 1'b1;
          reset_wait = 0;
        end
      end
      // writers
      for (int v = 0; v < NUM_VIEWPORTS; v++) begin
        marker_done[v] <= 1'b0;
        if (flights[v].size() != 0 && $urandom % 4 >= marker_pace) begin
          if (flights[v][0].allocated > 0) begin
            flights[v][0].allocated--;
            next_free[v] <= next_free[v] + 10'd1;
          end else begin
            marker_done[v] <= 1'b1;
            marker_reserve[v] <= 9'(flights[v][0].reserve);
            void'(flights[v].pop_front());
            in_flight--;
          end
        end
      end
      // lanes show their next results
      for (int l = 0; l < NUM_LANES; l++) begin
        if (!lane_shown[l] && lane_next[l] < tokens.size() && ($urandom % 8) >= 8'(lane_gap))
          lane_shown[l] <= 1'b1;
      end
    end
  end

  // Admission rule: count waits on chunks and closes in front (from the unit's own signals)
  always @(posedge clk) begin
    if (!rst && dut.listening && !dut.offer.null_pair) begin
      if (dut.close_in_front)
        closes_in_front++;
      else if (dut.ids_fit && !dut.chunks_fit)
        waits_on_chunks++;
    end
  end

  // Run one token list to its last release
  task automatic run(input string name);
    int start_releases;
    int start_pairs;
    int start_front;
    int start_waits;
    start_releases = release_count;
    start_pairs = pairs_admitted;
    start_front = closes_in_front;
    start_waits = waits_on_chunks;
    while (next_token < tokens.size() || release_count < batch_empty.size() || reset_due || release_wait >= 0)
      @(posedge clk);
    repeat (4) @(posedge clk);
    $display("adm: %s: %0d tokens, %0d pairs, %0d batches, %0d closes in front, %0d waits on chunks, %0d errors",
             name, tokens.size(), pairs_admitted - start_pairs, release_count - start_releases,
             closes_in_front - start_front, waits_on_chunks - start_waits, errors);
  endtask

  // Next token list: appended after the tokens already run
  task automatic begin_list();
    lane_offset = (lane_offset + tokens.size()) % NUM_LANES;
    tokens.delete();
    batch_empty.delete();
    next_token = 0;
    release_count = 0;
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_next[l] = (l - lane_offset + NUM_LANES) % NUM_LANES;
      lane_shown[l] <= 1'b0;
    end
    expected_lane = lane_offset;
  endtask

  task automatic random_list(input int count, input int eob_rate, input int size_kind);
    int reserve;
    logic extended;
    for (int i = 0; i < count; i++) begin
      if ($urandom % 8 == 0) begin
        tokens.push_back(make_null($urandom % eob_rate == 0));
      end else begin
        extended = ($urandom % 10) == 0;
        case (size_kind)
          0: reserve = 1 + $urandom % 4;
          1: reserve = 1 + $urandom % 256;
          default: reserve = 100 + $urandom % 157;
        endcase
        if (extended)
          reserve = 256;
        tokens.push_back(make_pair(3'($urandom % (size_kind == 2 ? 2 : 8)), extended, reserve,
                                   1 + $urandom % reserve, $urandom % eob_rate == 0));
      end
    end
    tokens.push_back(make_null(1'b1));
  endtask

  initial begin
    if ($test$plusargs("break_reference"))
      chunk_limit = NUM_CHUNKS - 1;
    for (int v = 0; v < NUM_VIEWPORTS; v++) begin
      next_free[v] = '0;
      marker_done[v] = 1'b0;
      marker_reserve[v] = '0;
    end
    release_done = 1'b0;
    begin_list();
    repeat (4) @(posedge clk);
    rst = 1'b0;

    // EOB on a null token first: an empty batch, then EOB on a null token after pairs
    begin_list();
    tokens.push_back(make_null(1'b1));
    tokens.push_back(make_pair(3'd1, 1'b0, 4, 2, 1'b0));
    tokens.push_back(make_null(1'b1));
    tokens.push_back(make_pair(3'd2, 1'b1, 256, 40, 1'b1));
    tokens.push_back(make_null(1'b1));
    reference();
    run("eob on null tokens");

    // Record store full: 513 ordinary pairs, then 256 extended pairs and one more
    begin_list();
    for (int i = 0; i < 513; i++)
      tokens.push_back(make_pair(3'($urandom % 8), 1'b0, 1, 1, 1'b0));
    for (int i = 0; i < 257; i++)
      tokens.push_back(make_pair(3'($urandom % 8), 1'b1, 256, 1 + $urandom % 8, 1'b0));
    tokens.push_back(make_null(1'b1));
    reference();
    run("record store full");

    // Pool short with pairs in flight (waits), then with none in flight (closes)
    begin_list();
    marker_pace = 3;
    for (int i = 0; i < 6; i++)
      tokens.push_back(make_pair(3'd0, 1'b0, 200, 150, 1'b0));
    tokens.push_back(make_null(1'b1));
    reference();
    run("pool short, pairs in flight");
    begin_list();
    marker_pace = 0;
    tokens.push_back(make_pair(3'd3, 1'b0, 256, 256, 1'b0));
    tokens.push_back(make_pair(3'd3, 1'b0, 250, 250, 1'b0));
    tokens.push_back(make_null(1'b0));
    tokens.push_back(make_pair(3'd3, 1'b0, 7, 7, 1'b0));
    tokens.push_back(make_null(1'b1));
    reference();
    run("pool short, nothing in flight");

    // Random streams: small and large reservations, busy walkers and slow markers
    for (int round = 0; round < 6; round++) begin
      begin_list();
      walk_busy = round % 3 * 3;
      marker_pace = round % 4;
      lane_gap = round % 2 * 5;
      random_list(3000, round < 3 ? 400 : 40, round % 3);
      reference();
      run($sformatf("random %0d", round));
    end

    if (pulses != pairs_admitted) begin
      $display("ERROR %0d admission pulses for %0d pairs", pulses, pairs_admitted);
      errors++;
    end
    if (pairs_admitted == 0 || closes_in_front == 0 || waits_on_chunks == 0) begin
      $display("ERROR a case was not reached");
      errors++;
    end
    if (errors != 0)
      $fatal(1, "adm: FAIL, %0d errors", errors);
    $display("adm: PASS, %0d pairs admitted", pairs_admitted);
    $finish;
  end

  initial begin
    #200000000;
    $fatal(1, "adm: FAIL, watchdog");
  end

endmodule
