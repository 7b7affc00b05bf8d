// Archerfish-BIN top-level testbench
module afbin_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import afbin_tb_pkg::*;

  // bench limits
  localparam int RESET_PCLK_CYCLES = 16;
  localparam int RESET_SETTLE_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam longint RUN_LIMIT_CYCLES = 4000000;
  localparam int APB_WAIT_LIMIT = 1000;
  localparam int QUIET_CYCLES = 64;
  localparam int IDLE_GAP = 128;

  // pclk runs 0.3% slow of 10 ns, so its phase walks about 31 ps a cycle
  // against the 909 ps clk and crosses a whole clk period every 29 pclk cycles.
  localparam real PCLK_HALF_NS = 5.015;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic geo_valid = 1'b0;
  logic geo_ready;
  logic [415:0] geo_data = '0;
  logic rast_valid;
  logic rast_ready = 1'b0;
  logic [271:0] rast_data;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  afbin dut (
    .clk(clk),
    .rst_n(rst_n),
    .geo_valid(geo_valid),
    .geo_ready(geo_ready),
    .geo_data(geo_data),
    .rast_valid(rast_valid),
    .rast_ready(rast_ready),
    .rast_data(rast_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "";
  string vector_folder = "tests/cases";
  int seed = 1;
  int stall_percent = 0;
  int stall_long = 0;
  real period_ns = 0.909;
  bit options_read = 1'b0;

  // +rules_only skips the run's earlier steps and runs its interface-rule steps alone.
  // +wrong=NAME makes one rule step expect an outcome that the interface forbids, so that
  // tests/bench/bad_rules.sh can show that the step fails on it.
  bit rules_only;
  string wrong_outcome;

  // run state
  longint cycle = 0;
  longint progress_cycle = 0;
  bit failed = 1'b0;
  bit checks_armed = 1'b0;
  string phase = "reset";

  // stop at the first failure, or with +keep_going at the twentieth, for diagnosis
  int keep_going = 0;
  int failures = 0;
  function automatic void fail(string message);
    failed = 1'b1;
    failures++;
    $display("BENCH FAIL %s: %s (clk cycle %0d, %0t ps, during %s)", test_name, message, cycle, $time, phase);
    if (keep_going == 0 || failures >= 20) $finish;
  endfunction

  function automatic void mark_progress();
    progress_cycle = cycle;
  endfunction

  // clocks
  task automatic start_clocks();
    int period_ps;
    real high_ns;
    real low_ns;
    real pclk_phase_ns;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    pclk_phase_ns = real'($urandom_range(0, 10000)) / 1000.0;
    fork
      forever begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
      begin
        #(pclk_phase_ns);
        forever begin
          #(PCLK_HALF_NS) pclk = 1'b1;
          #(PCLK_HALF_NS) pclk = 1'b0;
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d clk cycles", WATCHDOG_CYCLES));
      $finish;
    end
    if (cycle > RUN_LIMIT_CYCLES) fail($sformatf("watchdog: run longer than %0d clk cycles", RUN_LIMIT_CYCLES));
  end

  // rast_ready back-pressure; hold_rast holds it low for a directed step
  int long_stall_left = 0;
  bit hold_rast = 1'b0;
  bit open_rast = 1'b0;
  initial begin
    wait (options_read);
    void'($urandom(seed * 7 + 1));
    forever begin
      @(negedge clk);
      if (hold_rast) begin
        rast_ready = 1'b0;
      end else if (open_rast) begin
        rast_ready = 1'b1;
      end else if (long_stall_left > 0) begin
        long_stall_left--;
        rast_ready = 1'b0;
      end else if (stall_long != 0 && $urandom_range(0, 299) == 0) begin
        long_stall_left = $urandom_range(64, 900);
        rast_ready = 1'b0;
      end else begin
        rast_ready = ($urandom_range(0, 99) >= stall_percent);
      end
    end
  end

  // reset monitors: no port takes a transfer while its logic is in reset
  int core_reset_cycles = 0;
  int apb_reset_cycles = 0;
  int apb_awake_cycles = 0;
  always @(posedge clk) begin
    if (rst_n === 1'b0) core_reset_cycles <= core_reset_cycles + 1;
    else core_reset_cycles <= 0;
    if (rst_n === 1'b0 && core_reset_cycles >= RESET_SETTLE_CYCLES) begin
      if (geo_ready !== 1'b0) fail($sformatf("geo_ready is %b during core reset", geo_ready));
      if (rast_valid !== 1'b0) fail($sformatf("rast_valid is %b during core reset", rast_valid));
    end
    if (checks_armed && $isunknown(geo_ready)) fail("geo_ready unknown after reset");
    if (checks_armed && $isunknown(rast_valid)) fail("rast_valid unknown after reset");
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_reset_cycles <= apb_reset_cycles + 1;
      apb_awake_cycles <= 0;
    end else begin
      apb_reset_cycles <= 0;
      apb_awake_cycles <= apb_awake_cycles + 1;
    end
    if (presetn === 1'b0 && apb_reset_cycles >= RESET_SETTLE_CYCLES && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready is %b during APB reset", apb_pready));
    end
    if (checks_armed && $isunknown(apb_pready)) fail("apb_pready unknown after reset");
  end

  // geo driver
  logic [415:0] geo_queue[$];
  bit geo_discard = 1'b0;
  bit forbid_acceptance = 1'b0;
  longint geo_accepted = 0;
  longint geo_accept_cycle = 0;

  // workload window
  bit batch_started = 1'b0;
  bit window_open = 1'b0;
  bit window_valid = 1'b0;
  longint window_start = 0;
  longint window_pairs = 0;
  longint window_prims = 0;
  longint best_pairs = 0;
  longint best_cycles = 0;
  longint best_prims = 0;
  int batches_seen = 0;
  int batch_index = 0;
  longint batch_last_accept = 0;
  longint end_cycle = 0;
  longint end_pairs = 0;
  longint end_prims = 0;

  function automatic void note_acceptance(logic [415:0] data);
    int pairs;
    pairs = popcount8(data[407:400]);
    geo_accepted++;
    geo_accept_cycle = cycle;
    mark_progress();
    if (forbid_acceptance) fail($sformatf("primitive %h accepted while geo_ready must be 0", data[399:384]));

    // Window: from the first acceptance after a wait at least 128 acceptances into the batch,
    // past the FIFO's fill, to the batch's last acceptance after a wait. Acceptance comes in
    // a steady pattern once the FIFO is full, and both ends start a period of it.
    batch_index++;
    if (!batch_started) begin
      batch_started = 1'b1;
      batch_index = 1;
      window_open = 1'b0;
      window_valid = 1'b0;
      end_prims = 0;
    end else if (cycle - batch_last_accept >= 2 && batch_index >= 128) begin
      if (!window_open) begin
        window_open = 1'b1;
        window_valid = 1'b1;
        window_start = cycle;
        window_pairs = 0;
        window_prims = 0;
      end else begin
        window_pairs += pairs;
        window_prims++;
        end_cycle = cycle;
        end_pairs = window_pairs;
        end_prims = window_prims;
      end
    end else if (window_open) begin
      window_pairs += pairs;
      window_prims++;
    end
    batch_last_accept = cycle;
    if (data[408]) begin
      batches_seen++;
      if (test_name == "workload") begin
        $display("progress: batch %0d closed at acceptance %0d, window %s, %0d primitives and %0d pairs in %0d cycles",
                 batches_seen, geo_accepted, window_valid ? "valid" : "spoilt or absent", end_prims, end_pairs,
                 end_cycle - window_start);
      end
      if (window_valid && end_prims >= 32 && end_prims > best_prims) begin
        best_prims = end_prims;
        best_pairs = end_pairs;
        best_cycles = end_cycle - window_start;
      end
      batch_started = 1'b0;
      window_open = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    if (geo_valid === 1'b1 && geo_ready === 1'b1) begin
      note_acceptance(geo_data);
      if (!geo_discard) void'(geo_queue.pop_front());
    end
    geo_discard = 1'b0;
    if (window_open && (geo_valid !== 1'b1 || rast_ready !== 1'b1 || rast_valid === 1'b1)) window_valid = 1'b0;
    if (geo_queue.size() != 0) begin
      geo_valid <= 1'b1;
      geo_data <= geo_queue[0];
    end else begin
      geo_valid <= 1'b0;
    end
  end

  // Paced offers: one primitive at a time, pace_gap clk cycles after each acceptance, so the
  // FIFO stays nearly empty and a few primitives are accepted per APB transfer.
  // It sleeps on the posted count, so it costs nothing in the cycles of other runs.
  logic [415:0] paced_queue[$];
  int pace_gap = 0;
  int paced_posted = 0;
  int paced_taken = 0;
  initial begin : pacer
    forever begin
      wait (paced_taken != paced_posted);
      @(negedge clk);
      while (geo_queue.size() != 0) @(negedge clk);
      geo_queue.push_back(paced_queue.pop_front());
      paced_taken++;
      while (geo_queue.size() != 0) @(negedge clk);
      repeat (pace_gap) @(negedge clk);
    end
  end

  // drop what is offered; the beat at the next edge, if any, counts as accepted
  function automatic void geo_clear();
    geo_queue.delete();
    geo_discard = 1'b1;
  endfunction

  // scoreboard
  logic [271:0] expected[$];
  logic [271:0] captured[$];
  bit capture = 1'b0;
  int received = 0;
  longint beats_total = 0;

  // times of the beats since record_beats was set, for the snapshot reads
  bit record_beats = 1'b0;
  realtime beat_times[$];

  // Gate-level runs start from random flop states, so the output is judged only once the
  // first core reset has been released; the reset monitor checks rast_valid low before that.
  bit first_reset_done = 1'b0;
  always @(posedge clk) begin
    if (rst_n === 1'b1) first_reset_done <= 1'b1;
  end

  always @(posedge clk) begin
    if (rast_valid === 1'b1 && rast_ready === 1'b1 && first_reset_done) begin
      beats_total++;
      mark_progress();
      if (record_beats) beat_times.push_back($realtime);
      if (capture) begin
        captured.push_back(rast_data);
      end else if (received >= expected.size()) begin
        fail($sformatf("extra beat %0d, none expected: got %s", received, beat_text(rast_data)));
      end else if (rast_data !== expected[received]) begin
        $display("beat %0d expected %h", received, expected[received]);
        $display("beat %0d got      %h", received, rast_data);
        $display("beat %0d expected %s", received, beat_text(expected[received]));
        fail($sformatf("beat %0d mismatch: got %s", received, beat_text(rast_data)));
        received++;
      end else begin
        received++;
        if (received % 2000 == 0) $display("progress: %0d beats matched", received);
      end
    end
  end

  // APB master, one process that serves queued requests in order. Test code posts a request
  // and waits on the served count, so Verilator does not copy the bus cycle into every caller.
  // It drives on the falling edge, because a nonblocking drive from a resumed process lands
  // before the design's own flops in Verilator.
  localparam int APB_ACCEPTED = 0;
  localparam int APB_REFUSED = 1;
  localparam int APB_COMPARE = 2;
  localparam int APB_EITHER = 3;

  typedef struct packed {
    logic write;
    logic [1:0] check;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
  } apb_request_t;

  apb_request_t apb_requests[$];
  string apb_texts[$];
  int apb_posted = 0;
  int apb_served = 0;
  logic [31:0] apb_read_data = '0;
  logic apb_error = 1'b0;
  realtime apb_done_time = -1.0;
  bit apb_start_now = 1'b0;
  int apb_setup_count = 0;
  realtime apb_setup_edge = 0.0;

  // checks of one completed access; what names the check, if any
  function automatic void apb_check(apb_request_t request, string what, logic [31:0] rdata, logic error);
    string kind;
    kind = request.write ? $sformatf("write %h to %h", request.data, request.address)
                         : $sformatf("read of %h", request.address);
    if (what != "") kind = {what, ": ", kind};
    if (request.check == 2'(APB_REFUSED)) begin
      if (error !== 1'b1) fail($sformatf("%s, pslverr %b, expected 1", kind, error));
    end else if (request.check == 2'(APB_EITHER)) begin
      if ($isunknown(error)) fail($sformatf("%s, pslverr %b", kind, error));
    end else if (error !== 1'b0) begin
      fail($sformatf("%s, pslverr %b, expected 0", kind, error));
    end
    if (request.check == 2'(APB_COMPARE) && (rdata & request.mask) !== (request.data & request.mask)) begin
      fail($sformatf("%s gave %h, expected %h under mask %h", kind, rdata, request.data, request.mask));
    end
  endfunction

  initial begin : apb_master
    apb_request_t request;
    int waits;
    forever begin
      wait (apb_served != apb_posted);
      request = apb_requests[0];
      if (!apb_start_now && $realtime != apb_done_time) @(negedge pclk);
      apb_start_now = 1'b0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.write ? request.data : 32'h0;
      apb_setup_count++;
      @(posedge pclk);
      apb_setup_edge = $realtime;
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1) break;
        if (apb_pready !== 1'b0) fail($sformatf("apb_pready is %b in an access to %h", apb_pready, request.address));
        waits++;
        if (waits > APB_WAIT_LIMIT) fail($sformatf("APB access to %h not completed after %0d pclk cycles", request.address, waits));
        if (presetn === 1'b1 && apb_awake_cycles > RESET_SETTLE_CYCLES) begin
          fail($sformatf("wait state in an access to %h outside the APB reset", request.address));
        end
      end
      apb_read_data = apb_prdata;
      apb_error = apb_pslverr;
      apb_check(request, apb_texts[0], apb_prdata, apb_pslverr);
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_done_time = $realtime;
      void'(apb_requests.pop_front());
      void'(apb_texts.pop_front());
      apb_served++;
    end
  end

  // queue a request and return its ticket
  function automatic int apb_post(logic write, int check, logic [11:0] address, logic [31:0] data,
                                  logic [31:0] mask, string what);
    apb_requests.push_back('{write: write, check: 2'(check), address: address, data: data, mask: mask});
    apb_texts.push_back(what);
    apb_posted++;
    return apb_posted;
  endfunction

  // Wait on a change of the count, which all callers share, rather than on a condition of each
  // caller's ticket: Verilator builds a task into every caller and tests each such condition on
  // every scheduler pass. Both forms resume in the time step of the change.
  task automatic apb_wait(int ticket);
    while (apb_served < ticket) @(apb_served);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_wait(apb_post(1'b1, APB_ACCEPTED, address, data, 32'h0, ""));
  endtask

  task automatic apb_write_refused(logic [11:0] address, logic [31:0] data);
    apb_wait(apb_post(1'b1, APB_REFUSED, address, data, 32'h0, ""));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_wait(apb_post(1'b0, APB_ACCEPTED, address, 32'h0, 32'h0, ""));
    data = apb_read_data;
  endtask

  task automatic apb_read_check(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what);
    apb_wait(apb_post(1'b0, APB_COMPARE, address, value, mask, what));
  endtask

  // vectors; vector_base is the number of beats expected before the file was loaded
  string stim_lines[$];
  int stim_numbers[$];
  int probe_values[$];
  int vector_base = 0;

  task automatic load_vectors(string name);
    int handle;
    int count;
    int number;
    string line;
    logic [271:0] beat;
    stim_lines.delete();
    stim_numbers.delete();
    vector_base = expected.size();

    // stimulus
    handle = $fopen({vector_folder, "/", name, ".stim"}, "r");
    if (handle == 0) fail($sformatf("cannot open %s/%s.stim", vector_folder, name));
    number = 0;
    while (!$feof(handle)) begin
      line = "";
      count = $fgets(line, handle);
      number++;
      line = strip(line);
      if (count == 0 || line.len() == 0) continue;
      stim_lines.push_back(line);
      stim_numbers.push_back(number);
    end
    $fclose(handle);

    // expected beats
    handle = $fopen({vector_folder, "/", name, ".exp"}, "r");
    if (handle == 0) fail($sformatf("cannot open %s/%s.exp", vector_folder, name));
    number = 0;
    while (!$feof(handle)) begin
      line = "";
      count = $fgets(line, handle);
      number++;
      line = strip(line);
      if (count == 0 || line.len() == 0 || line[0] == "#") continue;
      if (line.len() != 68 || !is_hex(line)) fail($sformatf("%s.exp line %0d is not 68 hex digits: %s", name, number, line));
      void'($sscanf(line, "%h", beat));
      expected.push_back(beat);
    end
    $fclose(handle);
    $display("progress: %s has %0d stimulus lines and %0d expected beats", name, stim_lines.size(), expected.size() - vector_base);
  endtask

  // Wait until the beats the stimulus announced have arrived and STATUS says the block is idle,
  // then a quiet spell. STATUS is a snapshot some pclk cycles old, so it is polled only once the
  // last acceptance is IDLE_GAP clk cycles past.
  task automatic wait_beats(int count, string what);
    logic [31:0] status;
    int quiet;
    int attempt;
    wait_geo_drained();
    while (received < count || cycle - geo_accept_cycle < IDLE_GAP) begin
      @(posedge clk);
      if (cycle - progress_cycle > WATCHDOG_CYCLES / 2) fail($sformatf("%s: %0d of %0d beats received", what, received, count));
    end
    status = 32'h1 << STATUS_BUSY;
    for (attempt = 0; attempt < 400 && status[STATUS_BUSY] !== 1'b0; attempt++) apb_read(ADDR_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b0) fail($sformatf("%s: STATUS busy stayed 1", what));
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk);
      if (rast_valid === 1'b0) quiet++;
      else quiet = 0;
    end
    mark_progress();
  endtask

  task automatic wait_commit_done(string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 400; attempt++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[STATUS_COMMIT_PENDING]) return;
    end
    fail($sformatf("%s: STATUS commit pending stayed 1", what));
  endtask

  task automatic wait_geo_drained();
    while (geo_queue.size() != 0) @(posedge clk);
  endtask

  // the offered primitives are all taken and the input has been quiet for 40 clk cycles
  task automatic wait_geo_quiet();
    wait_geo_drained();
    while (cycle - geo_accept_cycle < 40) @(posedge clk);
  endtask

  // post a CTRL write and return once its setup cycle has begun
  task automatic post_ctrl_at_setup(input logic [31:0] value, input string what, output int ticket);
    int setups;
    setups = apb_setup_count;
    ticket = apb_post(1'b1, APB_ACCEPTED, ADDR_CTRL, value, 32'h0, what);
    while (apb_setup_count <= setups) @(apb_setup_count);
  endtask

  task automatic run_vectors(string name);
    string word;
    string token;
    int address;
    int data;
    int mask;
    int count;
    int next;
    logic [415:0] primitive_data;
    logic [31:0] read_data;
    logic [31:0] probe_read;
    bit finished;
    int beats_so_far;
    probe_read = 32'h0;
    load_vectors(name);
    beats_so_far = vector_base;
    finished = 1'b0;
    for (int index = 0; index < stim_lines.size() && !finished; index++) begin
      string line;
      line = stim_lines[index];
      phase = $sformatf("%s.stim line %0d", name, stim_numbers[index]);
      mark_progress();
      if (line[0] == "#") begin
        if ($sscanf(line, "# expect %d beats", count) == 1) beats_so_far = vector_base + count;
        continue;
      end
      word = "";
      void'($sscanf(line, "%s", word));
      if (index % 2000 == 0) $display("progress: %s stimulus line %0d of %0d", name, stim_numbers[index], stim_numbers[stim_numbers.size() - 1]);
      case (word)
        "G": begin
          // queue this and every following G, so the input stays valid back to back
          next = index;
          while (next < stim_lines.size() && (stim_lines[next][0] == "G" || stim_lines[next][0] == "#")) begin
            if (stim_lines[next][0] == "#" && $sscanf(stim_lines[next], "# expect %d beats", count) == 1) begin
              beats_so_far = vector_base + count;
            end
            if (stim_lines[next][0] == "G") begin
              token = "";
              count = $sscanf(stim_lines[next], "G %s", token);
              if (count != 1 || token.len() != 104 || !is_hex(token)) begin
                fail($sformatf("%s.stim line %0d: G needs 104 hex digits", name, stim_numbers[next]));
              end
              void'($sscanf(token, "%h", primitive_data));
              geo_queue.push_back(primitive_data);
            end
            next++;
          end
          index = next - 1;
          wait_geo_drained();
        end
        "D": begin
          if ($sscanf(line, "D %h", count) != 1) fail($sformatf("%s.stim line %0d unparsed", name, stim_numbers[index]));
          wait_geo_drained();
          repeat (count) @(posedge clk);
        end
        "W", "E": begin
          if ($sscanf(line, "%s %h %h", word, address, data) != 3) fail($sformatf("%s.stim line %0d unparsed", name, stim_numbers[index]));
          if (word == "W") apb_write(12'(address), 32'(data));
          else apb_write_refused(12'(address), 32'(data));
        end
        "R": begin
          if ($sscanf(line, "R %h %h %h", address, data, mask) != 3) fail($sformatf("%s.stim line %0d unparsed", name, stim_numbers[index]));
          apb_read_check(12'(address), 32'(data), 32'(mask), "");
          if (12'(address) == ADDR_PROBE_CYCLES) probe_read = apb_read_data;
          if (12'(address) == ADDR_PROBE_CYCLES && apb_read_data[31]) probe_values.push_back(int'(apb_read_data[15:0]));
        end
        "P": begin
          if ($sscanf(line, "P %h", count) != 1) fail($sformatf("%s.stim line %0d unparsed", name, stim_numbers[index]));
          if (probe_read[31] !== 1'b1) begin
            fail($sformatf("PROBE_CYCLES read before the limit holds no valid count (%h)", probe_read));
          end else if (int'(probe_read[15:0]) > count) begin
            fail($sformatf("first append %0d cycles after acceptance, over the limit of %0d", probe_read[15:0], count));
          end else begin
            $display("progress: first append %0d cycles after acceptance, limit %0d", probe_read[15:0], count);
          end
        end
        "Q": begin
          wait_beats(beats_so_far, "Q");
        end
        "C": begin
          if ($sscanf(line, "C %h", count) != 1) fail($sformatf("%s.stim line %0d unparsed", name, stim_numbers[index]));
          wait_beats(beats_so_far, "C");
          wait_commit_done("C");
          apb_read_check(ADDR_STATUS, 32'(count), 32'h1, "C: active buffer index");
        end
        "X": finished = 1'b1;
        default: fail($sformatf("%s.stim line %0d unparsed: %s", name, stim_numbers[index], line));
      endcase
    end
    if (!finished) fail($sformatf("%s.stim has no X line", name));
    phase = $sformatf("%s drain", name);
    wait_geo_drained();
    wait_expected($sformatf("%s vectors", name));
    $display("progress: %s vectors done, %0d beats matched", name, received);
  endtask

  // One process plays every vector file. Verilator builds a task's waits into every place that
  // calls it and then tests each of them on every scheduler pass, so the vector code is called
  // from here alone.
  string vector_request;
  int vectors_asked = 0;
  int vectors_done = 0;
  initial begin : vector_player
    forever begin
      wait (vectors_done != vectors_asked);
      run_vectors(vector_request);
      vectors_done = vectors_asked;
    end
  end

  task automatic play_vectors(string name);
    vector_request = name;
    vectors_asked++;
    while (vectors_done != vectors_asked) @(vectors_done);
  endtask

  // wait for every expected beat, then a quiet spell that would show an extra one
  task automatic wait_expected(string what);
    longint start;
    start = cycle;
    wait_geo_drained();
    while (received < expected.size()) begin
      @(posedge clk);
      if (cycle - start > 200000) fail($sformatf("%s: %0d of %0d beats after %0d cycles", what, received, expected.size(), cycle - start));
    end
    repeat (QUIET_CYCLES) @(posedge clk);
    mark_progress();
  endtask

  // bench view of the block, for directed runs
  logic [7:0][3:0] buffer_sets[2];
  int active_index = 0;
  logic [31:0] ctrl_value = 32'h0;
  int guard_x = GUARD_RESET;
  int guard_y = GUARD_RESET;
  maker_t maker;
  item_t open_items[$];
  int commits_since_reset = 0;
  int flushes_since_reset = 0;

  // Model work, done by one process. Verilator copies a function into every caller, and the
  // prediction alone came to thousands of lines of C++ at each of its callers, so test code
  // asks this process and waits for the answer, which costs no simulated time.
  localparam int HELP_PREDICT = 0;
  localparam int HELP_ITEMS = 1;
  localparam int HELP_OFFER = 2;
  localparam int HELP_TABLE = 3;
  localparam int HELP_PACE = 4;
  localparam int HELP_SEARCH = 5;

  int help_kind = HELP_PREDICT;
  item_list_t help_items;
  int help_first = 0;
  int help_last = 0;
  bit help_flag = 1'b0;
  beat_list_t help_beats;
  logic [63:0] help_words[24];
  int help_asked = 0;
  int help_done = 0;

  // swap and flush point search: a whole search is one request, because Verilator allows only
  // 100 exchanges between processes in one time step
  beat_list_t search_got;
  logic [7:0][3:0] search_old_sets;
  logic [7:0][3:0] search_new_sets;
  int search_swap_limit = 0;
  int search_split = -1;
  int search_swap = -1;

  // In Verilator 5.046 a variable that only one process uses moves into that process and loses
  // its declared initial value, so the maker is set here.
  initial begin : model_helper
    maker = '{cell_x: 8, cell_y: 8, next_id: 16'h0100};
    forever begin
      wait (help_done != help_asked);
      case (help_kind)
        HELP_PREDICT: help_beats = predict(help_items, help_first, guard_x, guard_y);
        HELP_ITEMS: begin
          help_items.delete();
          for (int i = 0; i < help_first; i++) begin
            help_items.push_back(random_item(help_flag && i == help_first - 1, buffer_sets[active_index], maker));
          end
        end
        HELP_OFFER: for (int i = help_first; i < help_last; i++) geo_queue.push_back(item_data(help_items[i]));
        HELP_PACE: begin
          for (int i = help_first; i < help_last; i++) paced_queue.push_back(item_data(help_items[i]));
          paced_posted += help_last - help_first;
        end
        HELP_SEARCH: begin
          search_split = -1;
          search_swap = -1;
          for (int swap = 0; swap <= search_swap_limit && search_split < 0; swap++) begin
            foreach (help_items[i]) help_items[i].table_sets = (i < swap) ? search_old_sets : search_new_sets;
            for (int split = help_first; split <= help_last && search_split < 0; split++) begin
              help_beats = predict(help_items, help_flag ? split : -1, guard_x, guard_y);
              if (first_difference(help_beats, search_got) < 0) begin
                search_split = split;
                search_swap = swap;
              end
              if (!help_flag) break;
            end
          end
        end
        default: for (int i = 0; i < 24; i++) help_words[i] = table_word(help_first, i / 3, i % 3);
      endcase
      help_done = help_asked;
    end
  end

  task automatic help(int kind, int first, int last, bit flag);
    help_kind = kind;
    help_first = first;
    help_last = last;
    help_flag = flag;
    help_asked++;
    while (help_done != help_asked) @(help_done);
  endtask

  // beats of items, with a flush token in front of item flush_position (none if negative)
  task automatic predict_beats(item_list_t items, int flush_position, output beat_list_t beats);
    help_items = items;
    help(HELP_PREDICT, flush_position, 0, 1'b0);
    beats = help_beats;
  endtask

  // random primitives under the active tables, end of batch on the last if asked
  task automatic make_items(int count, bit end_of_batch, output item_list_t items);
    help(HELP_ITEMS, count, 0, end_of_batch);
    items = help_items;
  endtask

  // offer items first to last - 1 on geo
  task automatic offer_items(item_list_t items, int first, int last);
    help_items = items;
    help(HELP_OFFER, first, last, 1'b0);
  endtask

  // offer items first to last - 1 through the pacer
  task automatic pace_items(item_list_t items, int first, int last);
    help_items = items;
    help(HELP_PACE, first, last, 1'b0);
  endtask

  task automatic wait_paced_drained();
    while (paced_taken != paced_posted || geo_queue.size() != 0) @(posedge clk);
  endtask

  // offer items and expect their beats; a batch closes on its end-of-batch item
  task automatic send_items(item_list_t items);
    beat_list_t beats;
    offer_items(items, 0, items.size());
    foreach (items[i]) begin
      open_items.push_back(items[i]);
      if (items[i].flags[0]) begin
        predict_beats(open_items, -1, beats);
        foreach (beats[j]) expected.push_back(beats[j]);
        open_items.delete();
      end
    end
  endtask

  task automatic send_batch(int count);
    item_list_t items;
    make_items(count, 1'b1, items);
    send_items(items);
  endtask

  // close the open batch by a flush, at least 32 cycles after the last acceptance
  task automatic flush_open_batch();
    beat_list_t beats;
    wait_geo_drained();
    while (cycle - geo_accept_cycle < 40) @(posedge clk);
    predict_beats(open_items, open_items.size(), beats);
    foreach (beats[j]) expected.push_back(beats[j]);
    open_items.delete();
    apb_write(ADDR_CTRL, ctrl_value | (32'h1 << CTRL_FLUSH));
    flushes_since_reset++;
  endtask

  // forget beats that a core reset cancels
  function automatic void drop_unreceived();
    while (expected.size() > received) void'(expected.pop_back());
    open_items.delete();
  endfunction

  // read STATUS until the index is known to APB
  task automatic learn_index(string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 64; attempt++) begin
      apb_read(ADDR_STATUS, status);
      if (status[STATUS_INDEX_KNOWN] === 1'b1) begin
        active_index = int'(status[STATUS_INDEX]);
        return;
      end
    end
    fail($sformatf("%s: STATUS did not report the index as known in 64 reads", what));
  endtask

  task automatic write_tables(int set, logic [7:0] viewports);
    int shadow;
    logic [63:0] words[24];
    shadow = 1 - active_index;
    help(HELP_TABLE, set, 0, 1'b0);
    words = help_words;
    for (int i = 0; i < 48; i++) begin
      if (viewports[i / 6]) apb_write(plane_address(i / 6, (i % 6) / 2, i % 2), words[i / 2][32 * (i % 2) +: 32]);
    end
    for (int v = 0; v < 8; v++) begin
      if (viewports[v]) buffer_sets[shadow][v] = 4'(set);
    end
  endtask

  task automatic commit_tables(string what);
    logic [31:0] status;
    int target;
    target = 1 - active_index;
    apb_write(ADDR_CTRL, ctrl_value | (32'h1 << CTRL_COMMIT));
    commits_since_reset++;
    for (int attempt = 0; attempt < 400; attempt++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[STATUS_COMMIT_PENDING] && status[STATUS_TABLES_VALID] && status[STATUS_INDEX] == target[0]) begin
        active_index = target;
        return;
      end
    end
    fail($sformatf("%s: commit not acknowledged with index %0d and tables valid (STATUS %h)", what, target, status));
  endtask

  task automatic set_enable(bit enable);
    ctrl_value = {31'h0, enable};
    apb_write(ADDR_CTRL, ctrl_value);
  endtask

  // the commit toggle crosses faster than the configuration, so wait until the core sees enable
  task automatic set_enable_seen(bit enable);
    logic [31:0] status;
    set_enable(enable);
    for (int attempt = 0; attempt < 100; attempt++) begin
      apb_read(ADDR_STATUS, status);
      if (status[STATUS_ENABLED] == enable) return;
    end
    fail($sformatf("STATUS core enabled did not become %0d", enable));
  endtask

  task automatic set_guard(int quarter_x, int quarter_y);
    guard_x = quarter_x;
    guard_y = quarter_y;
    apb_write(ADDR_GUARD_X, fp32_of_fixed(quarter_x, 11));
    apb_write(ADDR_GUARD_Y, fp32_of_fixed(quarter_y, 11));
  endtask

  // both buffers written with sets first and second, second active, enabled
  task automatic setup_tables(int first, int second);
    learn_index("setup");
    set_guard(GUARD_RESET, GUARD_RESET);
    write_tables(first, 8'hFF);
    commit_tables("setup");
    write_tables(second, 8'hFF);
    commit_tables("setup");
    set_enable(1'b1);
  endtask

  // wait until a trigger point: 0 idle, 1 binning, 2 release
  task automatic wait_trigger(int point, longint accepted_base, int received_base, int batch_beats);
    if (point == 0) begin
      wait_expected("before reset");
    end else if (point == 1) begin
      while (geo_accepted < accepted_base + longint'($urandom_range(1, 20))) @(posedge clk);
    end else begin
      while (received < received_base + $urandom_range(1, batch_beats > 1 ? batch_beats - 1 : 1)) @(posedge clk);
    end
    #(real'($urandom_range(0, 9000)) / 10000.0);
  endtask

  // reset pulse of the minimum length; truncate runs once the core reset has acted
  task automatic pulse_reset(bit core, bit apb, item_list_t probe_items);
    realtime start;
    start = $realtime;
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    if (core) begin
      repeat (RESET_SETTLE_CYCLES + 1) @(posedge clk);
      drop_unreceived();
      capture = 1'b0;
      captured.delete();
      geo_clear();
      forbid_acceptance = 1'b1;
      send_items(probe_items);
    end
    #(real'(RESET_PCLK_CYCLES) * 2.0 * PCLK_HALF_NS - ($realtime - start));
    if (core) rst_n = 1'b1;
    if (apb) presetn = 1'b1;
    if (core) commits_since_reset = 0;
    if (core) flushes_since_reset = 0;
    if (apb) commits_since_reset = 0;
    if (apb) flushes_since_reset = 0;
    mark_progress();
  endtask

  // an APB access held through the APB reset; the monitor requires apb_pready 0
  task automatic hold_access_in_reset();
    repeat (RESET_SETTLE_CYCLES + 1) @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_STATUS;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (3) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // core reset alone: geo_ready stays 0 until tables are written and committed again
  task automatic core_reset_alone(int point);
    item_list_t probe;
    int set;
    $display("progress: core reset alone, trigger %0d", point);
    phase = $sformatf("core reset alone, trigger %0d", point);
    if (flushes_since_reset % 2 == 0) begin
      item_list_t items;
      make_items(3, 1'b0, items);
      send_items(items);
      flush_open_batch();
      wait_expected("flush before core reset");
    end
    send_batch(40);
    wait_trigger(point, geo_accepted, received, expected.size() - received);

    // probe primitives wait through the reset under the tables set that follows it
    set = 2 + (point % 2);
    buffer_sets[1] = {8{4'(set)}};
    buffer_sets[0] = {8{4'(SET_UNKNOWN)}};
    active_index = 1;
    make_items(6, 1'b1, probe);
    active_index = 0;
    fork
      pulse_reset(1'b1, 1'b0, probe);
      begin
        repeat (RESET_SETTLE_CYCLES) @(posedge pclk);
        apb_read_check(ADDR_CTRL, 32'h1, 32'h1, "CTRL during core reset");
      end
    join

    // first cycle after the reset: table writes are refused until the index is read
    apb_start_now = 1'b1;
    apb_write_refused(plane_address(0, 2, 0), 32'hDEADBEEF);
    learn_index("after core reset");
    if (active_index != 0) fail($sformatf("buffer index %0d after core reset, expected 0", active_index));
    apb_read_check(ADDR_STATUS, 32'h0, 32'h1 << STATUS_TABLES_VALID, "tables_valid after core reset");
    write_tables(set, 8'hFF);
    repeat (200) @(posedge clk);
    forbid_acceptance = 1'b0;
    commit_tables("commit after core reset");
    wait_expected("probe batch after core reset");
    mark_progress();
  endtask

  // APB reset alone: no false commit or flush, tables intact, core traffic goes on
  task automatic apb_reset_alone(int point);
    int index_before;
    item_list_t none;
    $display("progress: APB reset alone, trigger %0d", point);
    phase = $sformatf("APB reset alone, trigger %0d", point);
    if (commits_since_reset % 2 == 0) commit_tables("commit before APB reset");
    if (flushes_since_reset % 2 == 0) begin
      item_list_t items;
      make_items(2, 1'b0, items);
      send_items(items);
      flush_open_batch();
    end
    apb_write(ADDR_PROBE_ID, 32'h1234);
    index_before = active_index;
    send_batch(40);
    wait_trigger(point, geo_accepted, received, expected.size() - received);
    fork
      pulse_reset(1'b0, 1'b1, none);
      hold_access_in_reset();
    join

    // first cycle after the reset: index unknown, so the table write is refused
    apb_start_now = 1'b1;
    apb_write_refused(plane_address(1, 2, 0), 32'hDEADBEEF);
    apb_read_check(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after APB reset");
    apb_read_check(ADDR_PROBE_ID, 32'h0, 32'h0000FFFF, "PROBE_ID after APB reset");
    apb_read_check(ADDR_GUARD_X, FP32_FOUR, 32'hFFFFFFFF, "GUARD_X after APB reset");
    apb_read_check(ADDR_GUARD_Y, FP32_FOUR, 32'hFFFFFFFF, "GUARD_Y after APB reset");
    guard_x = GUARD_RESET;
    guard_y = GUARD_RESET;
    learn_index("after APB reset");
    if (active_index != index_before) fail($sformatf("buffer index %0d after APB reset, was %0d: false commit", active_index, index_before));
    apb_read_check(ADDR_STATUS, 32'h1 << STATUS_TABLES_VALID, 32'h1 << STATUS_TABLES_VALID | 32'h1 << STATUS_COMMIT_PENDING,
                   "STATUS after APB reset");
    set_enable(1'b1);
    wait_expected("batch across APB reset");

    // the refused write left the shadow buffer as it was
    commit_tables("commit after APB reset");
    send_batch(12);
    wait_expected("shadow buffer after APB reset");
  endtask

  // both resets together from a random state
  task automatic both_resets(int scenario);
    item_list_t probe;
    int set;
    $display("progress: both resets, scenario %0d", scenario);
    phase = $sformatf("both resets, scenario %0d", scenario);
    send_batch(30);
    capture = 1'b1;
    case (scenario)
      0: wait_trigger(1, geo_accepted, received, 0);
      1: begin
        while (captured.size() < $urandom_range(1, 60)) @(posedge clk);
      end
      2: begin
        apb_write(ADDR_CTRL, ctrl_value | (32'h1 << CTRL_COMMIT));
        repeat ($urandom_range(0, 60)) @(posedge clk);
      end
      default: begin
        apb_write(ADDR_CTRL, ctrl_value | (32'h1 << CTRL_FLUSH));
        repeat ($urandom_range(0, 60)) @(posedge clk);
      end
    endcase
    set = scenario % 4;
    buffer_sets[1] = {8{4'(set)}};
    buffer_sets[0] = {8{4'(SET_UNKNOWN)}};
    active_index = 1;
    make_items(5, 1'b1, probe);
    active_index = 0;
    pulse_reset(1'b1, 1'b1, probe);

    // first cycle after the reset
    apb_start_now = 1'b1;
    apb_write_refused(plane_address(2, 2, 1), 32'hDEADBEEF);
    learn_index("after both resets");
    if (active_index != 0) fail($sformatf("buffer index %0d after both resets, expected 0", active_index));
    apb_read_check(ADDR_STATUS, 32'h0, 32'h1 << STATUS_TABLES_VALID | 32'h1 << STATUS_COMMIT_PENDING | 32'h1 << STATUS_ENABLED,
                   "STATUS after both resets");
    apb_read_check(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after both resets");
    apb_read_check(ADDR_GUARD_X, FP32_FOUR, 32'hFFFFFFFF, "GUARD_X after both resets");
    guard_x = GUARD_RESET;
    guard_y = GUARD_RESET;
    write_tables(set, 8'hFF);
    forbid_acceptance = 1'b0;
    commit_tables("commit after both resets");
    set_enable(1'b1);
    wait_expected("probe batch after both resets");
    write_tables(set + 4, 8'hFF);
    commit_tables("second commit after both resets");
    send_batch(10);
    wait_expected("batch after both resets");
  endtask

  // geo_ready needs enable and valid tables
  task automatic enable_rule();
    item_list_t items;
    $display("progress: geo_ready needs enable and committed tables");
    phase = "enable rule";
    learn_index("after the first reset");
    if (active_index != 0) fail($sformatf("buffer index %0d after reset, expected 0", active_index));
    apb_read_check(ADDR_STATUS, 32'h0, 32'h1 << STATUS_TABLES_VALID | 32'h1 << STATUS_COMMIT_PENDING | 32'h1 << STATUS_ENABLED,
                   "STATUS after reset");
    apb_read_check(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after reset");
    apb_read_check(ADDR_GUARD_X, FP32_FOUR, 32'hFFFFFFFF, "GUARD_X after reset");
    apb_read_check(ADDR_GUARD_Y, FP32_FOUR, 32'hFFFFFFFF, "GUARD_Y after reset");

    // offer a batch under the tables that will be committed
    buffer_sets[1] = {8{4'd1}};
    buffer_sets[0] = {8{4'(SET_UNKNOWN)}};
    active_index = 1;
    make_items(6, 1'b1, items);
    active_index = 0;
    forbid_acceptance = 1'b1;
    send_items(items);
    set_enable(1'b1);
    repeat (300) @(posedge clk);
    write_tables(1, 8'hFF);
    set_enable_seen(1'b0);
    commit_tables("first commit");
    repeat (300) @(posedge clk);
    mark_progress();
    forbid_acceptance = 1'b0;
    set_enable(1'b1);
    wait_expected("first batch");
    write_tables(0, 8'hFF);
    commit_tables("second commit");
    send_batch(20);
    wait_expected("second batch");
  endtask

  // test_mode takes the resets straight from the pins; the block then works as usual
  task automatic test_mode_run();
    item_list_t none;
    phase = "test_mode";
    $display("progress: %s", phase);
    test_mode = 1'b1;
    pulse_reset(1'b1, 1'b1, none);
    apb_start_now = 1'b1;
    apb_write_refused(plane_address(4, 1, 0), 32'hDEADBEEF);
    learn_index(phase);
    if (active_index != 0) fail($sformatf("buffer index %0d after both resets in test_mode, expected 0", active_index));
    guard_x = GUARD_RESET;
    guard_y = GUARD_RESET;
    write_tables(1, 8'hFF);
    forbid_acceptance = 1'b0;
    commit_tables(phase);
    set_enable(1'b1);
    send_batch(16);
    wait_expected(phase);

    // APB reset alone after one flush: the crossing flops take it too, so no false flush
    flush_open_batch();
    wait_expected(phase);
    pulse_reset(1'b0, 1'b1, none);
    apb_start_now = 1'b1;
    apb_read_check(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after an APB reset in test_mode");
    repeat (400) @(posedge clk);
    learn_index(phase);
    set_enable(1'b1);
    send_batch(8);
    wait_expected(phase);
    test_mode = 1'b0;
  endtask

  task automatic run_resets();
    enable_rule();
    core_reset_alone(0);
    core_reset_alone(1);
    core_reset_alone(2);
    write_tables(5, 8'hFF);
    commit_tables("before APB resets");
    write_tables(6, 8'hFF);
    commit_tables("before APB resets");
    apb_reset_alone(0);
    apb_reset_alone(1);
    apb_reset_alone(2);
    for (int scenario = 0; scenario < 4; scenario++) both_resets(scenario);
    test_mode_run();
  endtask

  // wait for a number of end-of-batch beats in capture mode, then a quiet spell
  task automatic wait_captured(int batches, string what);
    longint start;
    int closed;
    int quiet;
    start = cycle;
    wait_geo_drained();
    closed = 0;
    quiet = 0;
    while (closed < batches || quiet < QUIET_CYCLES) begin
      @(posedge clk);
      closed = 0;
      foreach (captured[i]) closed += int'(captured[i][269]);
      if (rast_valid === 1'b0) quiet++;
      else quiet = 0;
      if (cycle - start > 200000) fail($sformatf("%s: %0d of %0d batches after %0d cycles", what, closed, batches, cycle - start));
    end
    mark_progress();
  endtask

  // wait in capture mode for at least count beats ending on end of batch, then a long quiet spell
  task automatic wait_stream(int count, string what);
    longint start;
    int quiet;
    start = cycle;
    wait_geo_drained();
    quiet = 0;
    while (captured.size() < count || captured[captured.size() - 1][269] !== 1'b1 || quiet < 4 * QUIET_CYCLES) begin
      @(posedge clk);
      if (rast_valid === 1'b0) quiet++;
      else quiet = 0;
      if (cycle - start > 200000) fail($sformatf("%s: %0d of %0d beats after %0d cycles", what, captured.size(), count, cycle - start));
    end
    mark_progress();
  endtask

  function automatic void report_difference(string what, beat_list_t want, beat_list_t got);
    int index;
    index = first_difference(want, got);
    if (index < want.size()) $display("beat %0d expected %s", index, beat_text(want[index]));
    else $display("beat %0d expected none", index);
    if (index < got.size()) $display("beat %0d got      %s", index, beat_text(got[index]));
    else $display("beat %0d got none", index);
    fail($sformatf("%s: beat %0d of %0d differs (%0d expected)", what, index, got.size(), want.size()));
  endfunction

  function automatic beat_list_t captured_beats();
    beat_list_t beats;
    foreach (captured[i]) beats.push_back(captured[i]);
    return beats;
  endfunction

  // commit while primitives flow: one swap point, at a primitive boundary, before the acknowledge
  task automatic commit_during_traffic(int round);
    item_list_t items;
    beat_list_t want;
    beat_list_t got;
    logic [7:0][3:0] old_sets;
    logic [7:0][3:0] new_sets;
    logic [31:0] status;
    longint base;
    int upper;
    int found;
    phase = $sformatf("commit during traffic, round %0d", round);
    $display("progress: %s", phase);
    old_sets = buffer_sets[active_index];
    new_sets = buffer_sets[1 - active_index];
    make_items(100, 1'b1, items);
    capture = 1'b1;
    captured.delete();
    base = geo_accepted;
    offer_items(items, 0, items.size());
    while (geo_accepted < base + longint'($urandom_range(2, 15))) @(posedge clk);
    apb_write(ADDR_CTRL, ctrl_value | (32'h1 << CTRL_COMMIT));
    commits_since_reset++;
    for (int attempt = 0; attempt <= 400; attempt++) begin
      if (attempt == 400) fail("commit during traffic not acknowledged");
      apb_read(ADDR_STATUS, status);
      if (!status[STATUS_COMMIT_PENDING]) break;
    end
    upper = int'(geo_accepted - base);
    wait_captured(1, phase);
    capture = 1'b0;
    got = captured_beats();
    captured.delete();
    found = -1;
    for (int swap = 0; swap <= items.size() && found < 0; swap++) begin
      foreach (items[i]) items[i].table_sets = (i < swap) ? old_sets : new_sets;
      predict_beats(items, -1, want);
      if (first_difference(want, got) < 0) found = swap;
    end
    if (found < 0) begin
      foreach (items[i]) items[i].table_sets = (i < upper) ? old_sets : new_sets;
      predict_beats(items, -1, want);
      report_difference($sformatf("%s, no swap point fits; swap after the acknowledge", phase), want, got);
    end
    if (found > upper) fail($sformatf("%s: swap after primitive %0d, but %0d were accepted by the acknowledge", phase, found, upper));
    $display("progress: swap in front of primitive %0d, acknowledge seen after %0d", found, upper);
    active_index = 1 - active_index;
  endtask

  // a write right behind a commit is refused and changes no table
  task automatic commit_refusals();
    phase = "writes refused behind a commit";
    $display("progress: %s", phase);
    for (int round = 0; round < 4; round++) begin
      apb_write(ADDR_CTRL, ctrl_value | (32'h1 << CTRL_COMMIT));
      apb_write_refused(plane_address(round * 2 + 1, 2, round % 2), 32'hDEADBEEF);
      apb_read_check(ADDR_PLANE, 32'h0, 32'hFFFFFFFF, "PLANE read");
      wait_commit_done(phase);
      active_index = 1 - active_index;
      commits_since_reset++;
      apb_read_check(ADDR_STATUS, 32'(active_index), 32'h1, "index after commit");
      send_batch(10);
      wait_expected(phase);
    end
  endtask

  // unmapped addresses, read-only registers and counters
  task automatic register_checks();
    logic [31:0] prims;
    logic [31:0] beats;
    logic [31:0] batches;
    logic [31:0] value;
    longint prims_base;
    longint beats_base;
    phase = "register map";
    $display("progress: %s", phase);
    apb_write(12'h100, 32'h12345678);
    apb_read_check(12'h100, 32'h0, 32'hFFFFFFFF, "unmapped address");
    apb_read_check(12'h7FC, 32'h0, 32'hFFFFFFFF, "unmapped address");
    apb_read_check(plane_address(3, 1, 1), 32'h0, 32'hFFFFFFFF, "PLANE read");
    apb_write(ADDR_PROBE_ID, 32'hABCD5678);
    apb_read_check(ADDR_PROBE_ID, 32'h5678, 32'hFFFF, "PROBE_ID");
    apb_read_check(ADDR_PROBE_CYCLES, 32'h0, 32'h8000_0000, "PROBE_CYCLES right after a PROBE_ID write");
    apb_read(ADDR_STATUS, value);
    apb_write(ADDR_STATUS, ~value);
    apb_read_check(ADDR_STATUS, value, 32'h1F, "STATUS after a write");

    // counters move by what the ports saw
    repeat (20) @(posedge pclk);
    apb_read(ADDR_PRIMS, prims);
    apb_read(ADDR_BEATS, beats);
    apb_read(ADDR_BATCHES, batches);
    prims_base = geo_accepted;
    beats_base = beats_total;
    send_batch(25);
    send_batch(5);
    wait_expected(phase);
    repeat (20) @(posedge pclk);
    apb_read_check(ADDR_PRIMS, prims + 32'(geo_accepted - prims_base), 32'hFFFFFFFF, "PRIMS");
    apb_read_check(ADDR_BEATS, beats + 32'(beats_total - beats_base), 32'hFFFFFFFF, "BEATS");
    apb_read_check(ADDR_BATCHES, batches + 32'd2, 32'hFFFFFFFF, "BATCHES");
  endtask

  // one primitive with end of batch that hits viewport 0 under any table set
  task automatic make_hit_item(output item_list_t items);
    make_items(1, 1'b1, items);
    items[0].mask = 8'h01;
    items[0].flags[2:1] = 2'b00;
    items[0].qx[0] = 12'd2100;
    items[0].qy[0] = 12'd2100;
    items[0].qx[1] = 12'd2300;
    items[0].qy[1] = 12'd2100;
    items[0].qx[2] = 12'd2100;
    items[0].qy[2] = 12'd2300;
  endtask

  // arm the probe, then leave time for the configuration crossing before the primitive comes
  task automatic arm_probe(logic [15:0] id);
    apb_write(ADDR_PROBE_ID, 32'(id));
    repeat (10) @(posedge pclk);
  endtask

  // PROBE_CYCLES polled while its primitive is binned: once [31] is set, the count is final
  task automatic probe_polling();
    item_list_t items;
    logic [31:0] first;
    logic [31:0] again;
    phase = "PROBE_CYCLES polled while binning";
    $display("progress: %s", phase);
    for (int round = 0; round < 8; round++) begin
      make_hit_item(items);
      arm_probe(items[0].id);
      send_items(items);
      first = 32'h0;
      for (int attempt = 0; attempt < 64 && first[31] !== 1'b1; attempt++) apb_read(ADDR_PROBE_CYCLES, first);
      if (first[31] !== 1'b1) fail($sformatf("%s: PROBE_CYCLES not valid after 64 reads", phase));
      repeat (3) begin
        apb_read(ADDR_PROBE_CYCLES, again);
        if (again !== first) fail($sformatf("%s: PROBE_CYCLES read %h after %h", phase, again, first));
      end
      wait_expected(phase);
    end
  endtask

  // A primitive accepted while the release of the batch before it is stalled makes no append until
  // the release ends, so its count passes 16 bits and PROBE_CYCLES holds at 0xFFFF.
  task automatic probe_saturation();
    item_list_t first;
    item_list_t probed;
    phase = "probe count past 16 bits";
    $display("progress: %s", phase);

    // Six hits in viewport 0 make sure the stalled release holds beats beyond the two that the
    // output buffer takes; random primitives can all be culled.
    make_items(6, 1'b1, first);
    foreach (first[i]) begin
      first[i].mask = 8'h01;
      first[i].flags[2:1] = 2'b00;
      first[i].qx = {12'd2100, 12'd2300, 12'd2100};
      first[i].qy = {12'd2300, 12'd2100, 12'd2100};
    end
    make_hit_item(probed);
    arm_probe(probed[0].id);
    hold_rast = 1'b1;
    send_items(first);
    send_items(probed);
    wait_geo_drained();
    repeat (66) begin
      repeat (1000) @(posedge clk);
      mark_progress();
    end
    hold_rast = 1'b0;
    wait_expected(phase);
    repeat (20) @(posedge pclk);
    apb_read_check(ADDR_PROBE_CYCLES, 32'h8000FFFF, 32'h8000FFFF, "PROBE_CYCLES of a primitive held 66,000 cycles");
  endtask

  // time from a commit write to the acknowledge, in clk cycles
  task automatic measure_commit(output int cycles);
    longint start;
    apb_write(ADDR_CTRL, ctrl_value | (32'h1 << CTRL_COMMIT));
    start = cycle;
    wait_commit_done("commit timing");
    cycles = int'(cycle - start);
    active_index = 1 - active_index;
    commits_since_reset++;
  endtask

  // a CTRL write with a reset pulse offset clk cycles after its access edge (before it if negative)
  task automatic reset_around_write(logic [31:0] value, int offset, bit core, bit apb, item_list_t probe);
    int setups;
    int ticket;
    setups = apb_setup_count;
    ticket = apb_post(1'b1, APB_ACCEPTED, ADDR_CTRL, value, 32'h0, "");
    if (offset >= 0) begin
      apb_wait(ticket);
      repeat (offset) @(posedge clk);
    end else begin
      wait (apb_setup_count > setups);
      repeat (16 + offset) @(posedge clk);
    end
    #(real'($urandom_range(0, 900)) / 1000.0);
    pulse_reset(core, apb, probe);
    apb_wait(ticket);
  endtask

  // an APB reset at each point of a commit handshake: swap or no swap, never half of one
  task automatic commit_apb_reset_sweep(int span, int late);
    item_list_t none;
    int old_index;
    int swaps;
    swaps = 0;
    for (int offset = -14; offset < span; offset += 2) begin
      phase = $sformatf("APB reset %0d cycles from a commit write", offset);
      old_index = active_index;
      reset_around_write(ctrl_value | (32'h1 << CTRL_COMMIT), offset, 1'b0, 1'b1, none);
      apb_start_now = 1'b1;
      apb_read_check(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after APB reset");
      learn_index(phase);
      if (active_index != old_index) swaps++;
      if (offset > late && active_index == old_index) fail($sformatf("%s: commit lost or undone after its acknowledge", phase));
      apb_read_check(ADDR_STATUS, 32'h1 << STATUS_TABLES_VALID, 32'h1 << STATUS_TABLES_VALID | 32'h1 << STATUS_COMMIT_PENDING,
                     "STATUS after APB reset in a commit");
      guard_x = GUARD_RESET;
      guard_y = GUARD_RESET;
      set_enable(1'b1);
      send_batch(4);
      wait_expected(phase);
    end
    $display("progress: APB reset across a commit, %0d points, %0d swapped", (span + 15) / 2, swaps);
  endtask

  // a core reset at each point of a commit handshake: the APB side is released, index 0
  task automatic commit_core_reset_sweep(int span, int step);
    item_list_t probe;
    int set;
    for (int offset = -15; offset < span; offset += step) begin
      phase = $sformatf("core reset %0d cycles from a commit write", offset);
      set = 2 + ((offset + 15) / step) % 6;
      probe.delete();
      buffer_sets[1] = {{7{4'(SET_UNKNOWN)}}, 4'(set)};
      buffer_sets[0] = {8{4'(SET_UNKNOWN)}};
      active_index = 1;
      make_items(4, 1'b1, probe);
      active_index = 0;
      reset_around_write(ctrl_value | (32'h1 << CTRL_COMMIT), offset, 1'b1, 1'b0, probe);
      apb_start_now = 1'b1;
      apb_write_refused(plane_address(0, 2, 0), 32'hDEADBEEF);
      wait_commit_done(phase);
      learn_index(phase);
      if (active_index != 0) fail($sformatf("%s: index %0d, expected 0", phase, active_index));
      write_tables(set, 8'h01);
      forbid_acceptance = 1'b0;
      commit_tables(phase);
      wait_expected(phase);
    end
    $display("progress: core reset across a commit, %0d points", (span + 15 + step - 1) / step);
  endtask

  // A commit while the lane is held by a stalled release. A pair issued before the swap may still
  // have table reads to do, so the acknowledge must wait for them. Both buffers hold the same set,
  // so the swap point does not matter, and a table write right behind the acknowledge must change
  // no beat. Each round delays the third primitive by one more cycle, to move the pair that the
  // hold catches in the lane's intake through its three table reads.
  task automatic commit_behind_held_lane(int round);
    item_list_t items;
    beat_list_t beats;
    logic [31:0] status;
    int set;
    phase = $sformatf("commit behind a held lane, round %0d", round);
    $display("progress: %s", phase);
    set = 4 + round % 2;

    // the same set in both buffers
    write_tables(set, 8'hFF);
    commit_tables(phase);
    write_tables(set, 8'hFF);

    // one batch to release, then a second one that stalls in the lane
    hold_rast = 1'b1;
    send_batch(6);
    make_items(12, 1'b1, items);
    offer_items(items, 0, 2);
    wait_geo_drained();
    repeat (round) @(posedge clk);
    offer_items(items, 2, 12);
    foreach (items[i]) open_items.push_back(items[i]);
    predict_beats(open_items, -1, beats);
    foreach (beats[j]) expected.push_back(beats[j]);
    open_items.delete();
    repeat (300) @(posedge clk);
    mark_progress();

    // commit, then overwrite the old buffer as soon as the acknowledge is seen
    apb_write(ADDR_CTRL, ctrl_value | (32'h1 << CTRL_COMMIT));
    commits_since_reset++;
    status = 32'h1 << STATUS_COMMIT_PENDING;
    for (int attempt = 0; attempt < 24 && status[STATUS_COMMIT_PENDING]; attempt++) apb_read(ADDR_STATUS, status);

    // still pending: let the held pairs finish their reads
    if (status[STATUS_COMMIT_PENDING]) hold_rast = 1'b0;
    wait_commit_done(phase);
    active_index = 1 - active_index;
    write_tables(9 - set, 8'hFF);
    hold_rast = 1'b0;
    wait_expected(phase);
  endtask

  // Case SR-5. A commit swaps the index while a pair tagged with the old buffer is held in the
  // lane's intake behind a stalled release, with table reads still to do. An APB reset alone then
  // clears the APB side's view of the commit, and software writes the buffer that STATUS calls the
  // shadow, which is the old one. Each pair must still be projected from one buffer as it stood
  // at the commit: the captured beats must fit one swap point with the old set before it and the
  // new set after it, so a pair that read a word of the later set fails the run. A write may be
  // refused instead. The held batch has one viewport a primitive, so the replicator is always at
  // a primitive boundary and swaps as soon as the commit arrives.
  task automatic apb_reset_behind_held_lane(int round, inout int windows);
    item_list_t none;
    item_list_t first;
    item_list_t second;
    item_list_t items;
    beat_list_t want;
    beat_list_t got;
    logic [7:0][3:0] old_sets;
    logic [7:0][3:0] new_sets;
    logic [31:0] status;
    logic [63:0] words[24];
    int target;
    int found;
    int accepted;
    int refused;
    bit swapped;
    bit known;
    phase = $sformatf("APB reset behind a held lane, round %0d", round);
    $display("progress: %s", phase);

    // old set active, new set in the shadow buffer
    write_tables(6, 8'hFF);
    commit_tables(phase);
    write_tables(7, 8'hFF);
    old_sets = buffer_sets[active_index];
    new_sets = buffer_sets[1 - active_index];
    target = 1 - active_index;

    // one batch whose release stalls, then a second that the stall holds in the lane
    capture = 1'b1;
    captured.delete();
    hold_rast = 1'b1;
    make_items(6, 1'b1, first);
    make_items(12, 1'b1, second);
    foreach (second[i]) second[i].mask = 8'h1 << (i % 8);
    items = first;
    foreach (second[i]) items.push_back(second[i]);
    offer_items(items, 0, 8);
    wait_geo_drained();
    repeat (round) @(posedge clk);
    offer_items(items, 8, items.size());
    wait_geo_drained();
    repeat (300) @(posedge clk);
    mark_progress();

    // commit; the core swaps at once but cannot acknowledge while the held pair has reads left
    apb_write(ADDR_CTRL, ctrl_value | (32'h1 << CTRL_COMMIT));
    commits_since_reset++;
    swapped = 1'b0;
    status = 32'h1 << STATUS_COMMIT_PENDING;
    for (int attempt = 0; attempt < 24 && !swapped && status[STATUS_COMMIT_PENDING]; attempt++) begin
      apb_read(ADDR_STATUS, status);
      swapped = status[STATUS_INDEX] == target[0];
    end
    if (swapped && status[STATUS_COMMIT_PENDING]) begin
      windows++;
      $display("progress: swapped to buffer %0d, acknowledge held by the lane", target);
    end else begin
      $display("progress: no held read: STATUS %h", status);
    end

    // APB reset alone, then software learns the index and writes the shadow with a third set
    pulse_reset(1'b0, 1'b1, none);
    apb_start_now = 1'b1;
    guard_x = GUARD_RESET;
    guard_y = GUARD_RESET;
    known = 1'b0;
    for (int attempt = 0; attempt < 64 && !known; attempt++) begin
      apb_read(ADDR_STATUS, status);
      known = status[STATUS_INDEX_KNOWN] === 1'b1;
    end
    accepted = 0;
    refused = 0;
    if (known) begin
      help(HELP_TABLE, 8, 0, 1'b0);
      words = help_words;
      for (int i = 0; i < 48; i++) begin
        apb_wait(apb_post(1'b1, APB_EITHER, plane_address(i / 6, (i % 6) / 2, i % 2), words[i / 2][32 * (i % 2) +: 32],
                          32'h0, "PLANE write after the APB reset"));
        if (apb_error) refused++;
        else accepted++;
      end
    end
    $display("progress: index %s to APB with the lane held, %0d table writes taken, %0d refused",
             known ? $sformatf("%0d known", status[STATUS_INDEX]) : "not known", accepted, refused);

    // release the stall; every pair must fit one swap point
    set_enable(1'b1);
    hold_rast = 1'b0;
    wait_captured(2, phase);
    capture = 1'b0;
    got = captured_beats();
    captured.delete();
    found = -1;
    for (int swap = 0; swap <= items.size() && found < 0; swap++) begin
      foreach (items[i]) items[i].table_sets = (i < swap) ? old_sets : new_sets;
      predict_beats(items, -1, want);
      if (first_difference(want, got) < 0) found = swap;
    end
    if (found < 0) begin
      foreach (items[i]) items[i].table_sets = (i < first.size()) ? old_sets : new_sets;
      predict_beats(items, -1, want);
      report_held_difference(items, got);
      report_difference($sformatf("%s, no swap point fits: a pair read a table word written after the commit", phase), want, got);
    end
    $display("progress: swap in front of primitive %0d of %0d", found, items.size());

    // the commit ends once the held pair has read; then the shadow takes the third set
    learn_index(phase);
    if (active_index != target) fail($sformatf("%s: index %0d after the commit, expected %0d", phase, active_index, target));
    apb_read_check(ADDR_STATUS, 32'h1 << STATUS_TABLES_VALID, 32'h1 << STATUS_TABLES_VALID | 32'h1 << STATUS_COMMIT_PENDING,
                   "STATUS after the held commit");
    write_tables(8, 8'hFF);
    commit_tables(phase);
    send_batch(10);
    wait_expected(phase);
  endtask

  // name the primitives whose beats match the set written after the APB reset
  task automatic report_held_difference(item_list_t items, beat_list_t got);
    item_list_t one;
    beat_list_t beats;
    foreach (items[i]) begin
      one.delete();
      one.push_back(items[i]);
      one[0].flags[0] = 1'b1;
      one[0].table_sets = {8{4'd8}};
      predict_beats(one, -1, beats);
      foreach (got[j]) begin
        if (beats.size() > 0 && got[j][266:0] === beats[0][266:0]) begin
          $display("primitive %0d (ID %h) was projected with the set written after the APB reset: %s", i, items[i].id,
                   beat_text(got[j]));
        end
      end
    end
  endtask

  task automatic run_commit_directed();
    int handshake;
    int windows;
    phase = "commit setup";
    $display("progress: commit directed tests");
    setup_tables(0, 1);
    commit_refusals();
    for (int round = 0; round < 3; round++) commit_during_traffic(round);
    register_checks();
    probe_polling();
    probe_saturation();
    measure_commit(handshake);
    $display("progress: commit handshake %0d clk cycles from write to acknowledge", handshake);
    commit_apb_reset_sweep(handshake + 40, handshake + 10);
    write_tables(0, 8'hFF);
    commit_core_reset_sweep(handshake + 40, 6);
    write_tables(1, 8'hFF);
    commit_tables("end of commit tests");
    for (int round = 0; round < 3; round++) commit_behind_held_lane(round);
    windows = 0;
    for (int round = 0; round < 3; round++) apb_reset_behind_held_lane(round, windows);
    if (windows == 0) fail("APB reset behind a held lane: no round held a table read past the swap");
  endtask

  // flush while primitives flow: the token stands behind every primitive accepted before the write
  task automatic flush_during_traffic(int round);
    item_list_t items;
    beat_list_t got;
    beat_list_t want;
    int lower;
    int upper;
    int found;
    longint base;
    phase = $sformatf("flush during traffic, round %0d", round);
    $display("progress: %s", phase);
    make_items(100, 1'b1, items);
    capture = 1'b1;
    captured.delete();
    base = geo_accepted;
    offer_items(items, 0, items.size());
    while (geo_accepted < base + longint'($urandom_range(2, 20))) @(posedge clk);
    @(posedge pclk);
    lower = int'(geo_accepted - base);
    apb_write(ADDR_CTRL, ctrl_value | (32'h1 << CTRL_FLUSH));
    flushes_since_reset++;
    repeat (20) @(posedge clk);
    upper = int'(geo_accepted - base);
    wait_captured(2, phase);
    capture = 1'b0;
    got = captured_beats();
    captured.delete();
    found = -1;
    for (int split = lower; split <= upper && found < 0; split++) begin
      predict_beats(items, split, want);
      if (first_difference(want, got) < 0) found = split;
    end
    if (found < 0) begin
      predict_beats(items, lower, want);
      report_difference($sformatf("%s, no flush point from %0d to %0d fits", phase, lower, upper), want, got);
    end
    $display("progress: flush token in front of primitive %0d (%0d to %0d allowed)", found, lower, upper);
  endtask

  // an APB reset at each point of a flush handshake: one flush or none, never two
  task automatic flush_apb_reset_sweep(int span);
    item_list_t items;
    item_list_t none;
    beat_list_t got;
    beat_list_t whole;
    beat_list_t flushed;
    int taken;
    taken = 0;
    for (int offset = -14; offset < span; offset += 2) begin
      phase = $sformatf("APB reset %0d cycles from a flush write", offset);
      items.delete();
      make_items(7, 1'b1, items);
      capture = 1'b1;
      captured.delete();
      offer_items(items, 0, 4);
      wait_geo_drained();
      while (cycle - geo_accept_cycle < 40) @(posedge clk);
      reset_around_write(ctrl_value | (32'h1 << CTRL_FLUSH), offset, 1'b0, 1'b1, none);
      learn_index(phase);
      guard_x = GUARD_RESET;
      guard_y = GUARD_RESET;
      set_enable(1'b1);
      offer_items(items, 4, 7);
      predict_beats(items, -1, whole);
      predict_beats(items, 4, flushed);
      wait_stream(whole.size(), phase);
      capture = 1'b0;
      got = captured_beats();
      captured.delete();
      if (first_difference(flushed, got) < 0) taken++;
      else if (first_difference(whole, got) >= 0) begin
        report_difference($sformatf("%s, neither one flush nor none fits", phase), flushed, got);
      end
    end
    $display("progress: APB reset across a flush, %0d points, %0d flushed", (span + 15) / 2, taken);
  endtask

  task automatic run_flush_directed();
    item_list_t items;
    phase = "flush setup";
    $display("progress: flush directed tests");
    setup_tables(2, 3);

    // flush of an empty batch, then behind a closed one
    phase = "flush of an empty batch";
    flush_open_batch();
    send_batch(6);
    flush_open_batch();
    wait_expected(phase);

    // flush closes an open batch
    phase = "flush of an open batch";
    for (int round = 0; round < 3; round++) begin
      items.delete();
      make_items(8, 1'b0, items);
      send_items(items);
      flush_open_batch();
    end
    wait_expected(phase);
    for (int round = 0; round < 3; round++) flush_during_traffic(round);
    flush_apb_reset_sweep(60);
  endtask

  // Interface rules that meet on one resource. Each step starts from both resets and a vector
  // file of its own, then drives the case at the ports and accepts only the outcomes that the
  // interface allows. The snapshot step reads while its vectors release their batch.
  localparam int STEP_FLUSH_EOB = 0;
  localparam int STEP_FLUSH_COMMIT = 1;
  localparam int STEP_SNAPSHOT = 2;
  localparam int STEP_CORE_RESET = 3;

  task automatic rules_reset(int step);
    item_list_t none;
    string name;
    name = "after_core_reset";
    if (step == STEP_FLUSH_EOB) name = "flush_eob";
    if (step == STEP_FLUSH_COMMIT) name = "flush_commit";
    if (step == STEP_SNAPSHOT) name = "snapshot";
    phase = $sformatf("both resets, then vectors %s", name);
    $display("progress: %s", phase);
    wait_expected(phase);
    pulse_reset(1'b1, 1'b1, none);
    forbid_acceptance = 1'b0;
    guard_x = GUARD_RESET;
    guard_y = GUARD_RESET;
    active_index = 0;
    buffer_sets[0] = {8{4'(SET_UNKNOWN)}};
    buffer_sets[1] = {8{4'(SET_UNKNOWN)}};
    beat_times.delete();
    record_beats = step == STEP_SNAPSHOT;
    open_rast = step == STEP_SNAPSHOT;
    fork
      play_vectors(name);
      if (step == STEP_SNAPSHOT) snapshot_reads();
    join
    record_beats = 1'b0;
    open_rast = 1'b0;
    ctrl_value = 32'h1;
  endtask

  // the rule steps of this run
  task automatic run_rule_steps();
    int first;
    int last;
    first = test_name == "flush" ? STEP_FLUSH_EOB : (test_name == "commit" ? STEP_SNAPSHOT : STEP_CORE_RESET);
    last = test_name == "flush" ? STEP_FLUSH_COMMIT : first;
    for (int step = first; step <= last; step++) begin
      rules_reset(step);
      case (step)
        STEP_FLUSH_EOB: flush_eob_step();
        STEP_FLUSH_COMMIT: flush_commit_step();
        STEP_CORE_RESET: core_reset_step();
        default: begin
        end
      endcase
    end
  endtask

  // first clk edge with geo_ready low while gap_watch is set
  bit gap_watch = 1'b0;
  longint gap_cycle = -1;
  always @(posedge clk) begin
    if (gap_watch && gap_cycle < 0 && geo_ready === 1'b0) gap_cycle = cycle;
  end

  // Flush request and an end-of-batch primitive P in one cycle. geo_ready is low from the cycle
  // after the request reaches the FIFO, so on an idle block the first low edge marks that cycle.
  // P taken at the edge before it was taken in the request's cycle, and the token must follow
  // it. Two open primitives ahead of P tell the outcomes apart. The token behind P gives the
  // batch {open, P} and an empty batch, and the token ahead of P gives {open} and {P}.
  task automatic flush_eob_round(int delay, inout int same_cycle, inout int ahead, inout int behind, output int offset);
    item_list_t items;
    item_list_t closing;
    beat_list_t want;
    beat_list_t got;
    int ticket;
    longint accepted_before;
    longint accepted_at;
    bit token_behind;
    string side;
    string kind;
    phase = $sformatf("flush and end of batch, primitive offered %0d clk cycles into the flush write", delay);
    make_items(2, 1'b0, items);
    make_hit_item(closing);
    items.push_back(closing[0]);
    capture = 1'b1;
    captured.delete();
    offer_items(items, 0, 2);
    wait_geo_quiet();

    // the write's access edge comes 1.5 pclk cycles after its setup starts
    accepted_before = geo_accepted;
    gap_cycle = -1;
    post_ctrl_at_setup(ctrl_value | (32'h1 << CTRL_FLUSH), "flush write", ticket);
    gap_watch = 1'b1;
    repeat (delay) @(negedge clk);
    offer_items(items, 2, 3);
    apb_wait(ticket);
    flushes_since_reset++;
    for (int waited = 0; waited < 200 && (geo_queue.size() != 0 || gap_cycle < 0); waited++) @(posedge clk);
    gap_watch = 1'b0;
    if (gap_cycle < 0) fail($sformatf("%s: geo_ready never fell after the flush write, so no token was inserted", phase));
    if (geo_accepted != accepted_before + 1) fail($sformatf("%s: the end-of-batch primitive was not accepted", phase));
    accepted_at = geo_accept_cycle;
    offset = int'(accepted_at - gap_cycle);

    // judge the beats
    token_behind = accepted_at < gap_cycle;
    if (accepted_at == gap_cycle - 1) same_cycle++;
    else if (token_behind) behind++;
    else ahead++;
    if (accepted_at == gap_cycle - 1 && wrong_outcome == "flush_eob") token_behind = 1'b0;
    predict_beats(items, token_behind ? 3 : 2, want);
    wait_captured(2, phase);
    capture = 1'b0;
    got = captured_beats();
    captured.delete();
    if (first_difference(want, got) >= 0) begin
      side = "after";
      if (accepted_at < gap_cycle) side = "before";
      kind = "token order fixed";
      if (accepted_at == gap_cycle - 1) kind = "same cycle as the request";
      report_difference($sformatf("%s, accepted %0d clk cycles %s the first low geo_ready (%s)", phase,
                                  accepted_at < gap_cycle ? gap_cycle - accepted_at : accepted_at - gap_cycle, side, kind),
                        want, got);
    end
  endtask

  // Flush and commit in one CTRL write during traffic. The token may stand in front of any
  // primitive accepted from the write's start to 20 clk cycles after it, and the swap in front
  // of any primitive accepted before the acknowledge, in either order. Every primitive must be
  // projected whole from one buffer, so a record lost, doubled or mixed from two buffers fits
  // no pair of points. Round 0 paces the input so that the FIFO stays empty and round 2 keeps
  // it full, so the token waits behind queued primitives while the swap does not.
  task automatic flush_commit_round(int round);
    item_list_t items;
    beat_list_t want;
    beat_list_t got;
    logic [7:0][3:0] old_sets;
    logic [7:0][3:0] new_sets;
    logic [31:0] status;
    longint base;
    int target;
    int expect_index;
    int lower;
    int upper_flush;
    int upper_swap;
    int found_split;
    int found_swap;
    bit with_flush;
    string order;
    phase = $sformatf("flush and commit in one CTRL write, round %0d", round);
    $display("progress: %s", phase);
    old_sets = buffer_sets[active_index];
    new_sets = buffer_sets[1 - active_index];
    target = 1 - active_index;
    make_items(40, 1'b1, items);
    capture = 1'b1;
    captured.delete();
    base = geo_accepted;
    pace_gap = round == 0 ? 6 : (round == 1 ? 2 : 0);
    pace_items(items, 0, items.size());
    while (geo_accepted < base + longint'($urandom_range(2, 8))) @(posedge clk);
    @(posedge pclk);
    lower = int'(geo_accepted - base);
    apb_write(ADDR_CTRL, ctrl_value | (32'h1 << CTRL_FLUSH) | (32'h1 << CTRL_COMMIT));
    flushes_since_reset++;
    commits_since_reset++;
    repeat (20) @(posedge clk);
    upper_flush = int'(geo_accepted - base);
    wait_commit_done(phase);
    upper_swap = int'(geo_accepted - base);
    wait_paced_drained();
    wait_captured(2, phase);
    capture = 1'b0;
    got = captured_beats();
    captured.delete();

    // one swap point and one flush point must fit the beats
    with_flush = wrong_outcome != "flush_commit_flush";
    help_items = items;
    search_got = got;
    search_old_sets = old_sets;
    search_new_sets = new_sets;
    search_swap_limit = upper_swap;
    help(HELP_SEARCH, lower, upper_flush, with_flush);
    found_split = search_split;
    found_swap = search_swap;
    if (found_split < 0) begin
      foreach (items[i]) items[i].table_sets = (i < lower) ? old_sets : new_sets;
      predict_beats(items, with_flush ? lower : -1, want);
      report_difference($sformatf("%s, no flush point from %0d to %0d and swap point up to %0d fit", phase, lower,
                                  upper_flush, upper_swap), want, got);
    end
    order = "either order";
    if (found_swap < found_split) order = "swap first";
    if (found_swap > found_split) order = "token first";
    $display("progress: token in front of primitive %0d (%0d to %0d allowed), swap in front of primitive %0d (%0d at most), %s",
             found_split, lower, upper_flush, found_swap, upper_swap, order);

    // the commit took effect as well
    expect_index = wrong_outcome == "flush_commit_swap" ? active_index : target;
    apb_read(ADDR_STATUS, status);
    if (status[STATUS_INDEX] !== expect_index[0] || status[STATUS_TABLES_VALID] !== 1'b1 || status[STATUS_COMMIT_PENDING] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h after the write, expected index %0d, tables valid, no commit pending", phase, status,
                     expect_index));
    end
    active_index = target;
  endtask

  // Move the primitive across the flush write in 11 rounds, then aim at the request's cycle from
  // the last measured offset until four rounds have met it.
  task automatic flush_eob_step();
    int same_cycle;
    int ahead;
    int behind;
    int offset;
    int delay;
    phase = "flush and end of batch: tables";
    learn_index(phase);
    write_tables(4, 8'h01);
    commit_tables(phase);
    same_cycle = 0;
    ahead = 0;
    behind = 0;
    delay = 13;
    for (int round = 0; round < 23 && (round < 11 || same_cycle < 4); round++) begin
      flush_eob_round(delay, same_cycle, ahead, behind, offset);
      if (round < 10) delay++;
      else delay = delay - 1 - offset;
      if (delay < 8 || delay > 28) delay = 18;
    end
    $display("progress: flush and end of batch: %0d rounds in the request's cycle, %0d before it, %0d after it",
             same_cycle, behind, ahead);
    if (same_cycle == 0) fail("flush and end of batch: no round accepted the primitive in the cycle the request reached the FIFO");
  endtask

  task automatic flush_commit_step();
    phase = "flush and commit: tables";
    learn_index(phase);
    write_tables(2, 8'h0F);
    commit_tables(phase);
    write_tables(5, 8'h0F);
    for (int round = 0; round < 3; round++) flush_commit_round(round);
    send_batch(8);
    wait_expected("batch after the flush and commit rounds");
  endtask

  // Reads of BEATS, STATUS and PROBE_CYCLES while a release sends one beat per cycle. The
  // snapshot that stood in a read's setup cycle had loaded by the edge that starts that cycle,
  // and its acknowledge had passed a two-flop synchroniser in pclk before that, so the core took
  // it more than 2 pclk cycles before the setup cycle. A read that returned the snapshot that
  // arrives in its setup cycle would count a beat sent after that point. It must also be no older
  // than the standing snapshot, which a refresh every 4 pclk cycles bounds at 7 pclk cycles. With
  // beats every cycle, the age of the newest counted beat falls into four classes 1 pclk cycle
  // apart, one for each phase of the read against the 4-cycle refresh. Seeing all four shows that
  // some read had the snapshot arrive in its setup cycle and some in its access cycle.
  task automatic snapshot_reads();
    realtime period;
    realtime setup_start;
    realtime age;
    logic [31:0] value;
    logic [31:0] probe_value;
    logic [31:0] status_value;
    logic [11:0] address;
    int ticket;
    int total;
    int count;
    int bound;
    int classes[10];
    int distinct;
    int reads;
    period = 2.0 * PCLK_HALF_NS;
    bound = wrong_outcome == "snapshot" ? 3 : 2;
    foreach (classes[i]) classes[i] = 0;
    probe_value = 32'h0;
    status_value = 32'h0;
    reads = 0;
    while (beat_times.size() < 8) @(posedge clk);
    total = expected.size() - vector_base;
    for (int k = 0; beat_times.size() < total - 64 && k < 1000; k++) begin
      address = (k % 5 == 3) ? ADDR_STATUS : ((k % 5 == 4) ? ADDR_PROBE_CYCLES : ADDR_BEATS);
      ticket = apb_post(1'b0, APB_ACCEPTED, address, 32'h0, 32'h0, "read during the release");
      apb_wait(ticket);
      value = apb_read_data;
      setup_start = apb_setup_edge - period;
      reads++;
      if (address == ADDR_BEATS) begin
        count = int'(value);
        if (count > beat_times.size()) begin
          fail($sformatf("BEATS read %0d with %0d beats sent", count, beat_times.size()));
        end else begin
          if (count >= 1 && beat_times[count - 1] >= setup_start - real'(bound) * period) begin
            fail($sformatf("BEATS read %0d counts a beat sent %0.3f ns before the setup cycle, under %0d pclk cycles",
                           count, setup_start - beat_times[count - 1], bound));
          end
          if (count < beat_times.size() && beat_times[count] <= setup_start - 7.0 * period) begin
            fail($sformatf("BEATS read %0d misses a beat sent %0.3f ns before the setup cycle: a stale snapshot",
                           count, setup_start - beat_times[count]));
          end
          if (count >= 1 && count < beat_times.size() && beat_times[count] - beat_times[count - 1] < 1.5 * period_ns) begin
            age = setup_start - beat_times[count - 1];
            classes[$rtoi(age / period + 0.5) % 10]++;
          end
        end
      end else if (address == ADDR_STATUS) begin
        if (value[5:1] !== 5'b11101 || (status_value[5] === 1'b1 && value[0] !== status_value[0])) begin
          fail($sformatf("STATUS read %h during the release, expected busy, enabled, index known, no commit pending, tables valid, one index", value));
        end
        status_value = value;
      end else begin
        if (value[31] !== 1'b1 || (probe_value[31] === 1'b1 && value !== probe_value)) begin
          fail($sformatf("PROBE_CYCLES read %h during the release, after %h", value, probe_value));
        end
        probe_value = value;
      end
      if (k % 3 == 2) @(posedge pclk);
    end
    distinct = 0;
    foreach (classes[i]) distinct += int'(classes[i] != 0);
    $display("progress: %0d reads during the release; BEATS reads by pclk cycles from the newest counted beat: 2 %0d, 3 %0d, 4 %0d, 5 %0d, 6 %0d, 7 %0d",
             reads, classes[2], classes[3], classes[4], classes[5], classes[6], classes[7]);
    if (distinct < 4) fail($sformatf("snapshot reads met %0d of the 4 phases of the refresh", distinct));
  endtask

  // wrong outcome of the reset rules: an empty beat after the reset
  task automatic expect_empty_beat(string what);
    expected.push_back({5'b10100, 3'd0, 8'd0, 256'd0});
    for (int waited = 0; waited < 2000 && received < expected.size(); waited++) @(posedge clk);
    if (received < expected.size()) fail($sformatf("%s: no empty beat in 2000 clk cycles after the reset", what));
  endtask

  // rst_n while a flush toggle crosses: the reset falls from 4 clk cycles before to 2 after the
  // write's access edge, after an even and after an odd number of flushes, so the toggle in
  // flight rises or falls. The open batch and the flush are lost, and the vectors after the reset
  // show no flush: their beats come without an empty batch, and BATCHES reads 1.
  task automatic reset_flush_round(int offset, bit odd);
    item_list_t items;
    item_list_t none;
    int ticket;
    phase = $sformatf("core reset %0d clk cycles from a flush write's access edge, after %0d flushes", offset, int'(odd));
    $display("progress: %s", phase);
    if (odd) begin
      expected.push_back({5'b10100, 3'd0, 8'd0, 256'd0});
      apb_write(ADDR_CTRL, 32'h1 | (32'h1 << CTRL_FLUSH));
      wait_expected(phase);
    end
    make_items(3, 1'b0, items);
    offer_items(items, 0, items.size());
    wait_geo_quiet();
    post_ctrl_at_setup(32'h1 | (32'h1 << CTRL_FLUSH), "flush write", ticket);
    #(3.0 * PCLK_HALF_NS + real'(offset) * period_ns + real'($urandom_range(50, 850)) / 1000.0 * period_ns);
    pulse_reset(1'b1, 1'b0, none);
    apb_wait(ticket);
    forbid_acceptance = 1'b0;
    if (wrong_outcome == "reset_flush") expect_empty_beat(phase);
    play_vectors("after_core_reset");
  endtask

  // A primitive offered so that its handshake falls on the first to the sixth clk edge after
  // rst_n falls. geo_ready is low from the fourth edge (the fifth if rst_n falls close to the
  // first), so a handshake at the sixth or later fails. A primitive taken before that is lost
  // with the open batch. Every other round offers a mask-0 end-of-batch primitive, which would
  // give an empty beat after the reset if it survived.
  task automatic reset_accept_round(int offer, inout int taken);
    item_list_t items;
    item_list_t lost;
    item_list_t none;
    longint accepted_before;
    longint fall_cycle;
    int handshake_edge;
    bit null_kind;
    bit accepted;
    string what;
    phase = $sformatf("primitive offered for the clk edge %0d after rst_n falls", offer + 2);
    $display("progress: %s", phase);
    make_items(2, 1'b0, items);
    offer_items(items, 0, items.size());
    wait_geo_quiet();
    make_hit_item(lost);
    null_kind = (offer + 1) % 2 == 1;
    if (null_kind) lost[0].mask = 8'h00;
    accepted_before = geo_accepted;
    fall_cycle = 0;
    @(posedge clk);
    fork
      begin
        repeat (offer + 2) @(negedge clk);
        offer_items(lost, 0, 1);
      end
      begin
        @(posedge clk);
        #(real'($urandom_range(50, 850)) / 1000.0 * period_ns);
        fall_cycle = cycle;
        pulse_reset(1'b1, 1'b0, none);
      end
    join
    accepted = geo_accepted > accepted_before;
    handshake_edge = int'(geo_accept_cycle - fall_cycle) + 1;
    if (accepted && handshake_edge > 5) fail($sformatf("%s: accepted at clk edge %0d after rst_n fell", phase, handshake_edge));
    if (accepted && handshake_edge >= 1) taken++;
    what = null_kind ? "mask-0 primitive" : "primitive";
    if (accepted) $display("progress: %s accepted at clk edge %0d after rst_n fell", what, handshake_edge);
    else $display("progress: %s not accepted", what);
    forbid_acceptance = 1'b0;
    if (wrong_outcome == "reset_accept" && accepted && null_kind) expect_empty_beat(phase);
    play_vectors("after_core_reset");
  endtask

  // The open batches before the resets take random primitives in viewport 0, whose beats never
  // come, so any table set serves to make them.
  task automatic core_reset_step();
    int taken;
    buffer_sets[0] = {{7{4'(SET_UNKNOWN)}}, 4'd0};
    buffer_sets[1] = {{7{4'(SET_UNKNOWN)}}, 4'd0};
    for (int odd = 0; odd < 2; odd++) begin
      for (int offset = -4; offset <= 2; offset++) reset_flush_round(offset, odd[0]);
    end
    taken = 0;
    for (int offer = -1; offer <= 4; offer++) reset_accept_round(offer, taken);
    $display("progress: %0d primitives accepted after rst_n fell and lost", taken);
    if (taken == 0) fail("no primitive was accepted between rst_n falling and the core reset taking effect");
  endtask

  // options and the first reset
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("vectors=%s", vector_folder));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("stall_long=%d", stall_long));
    void'($value$plusargs("keep_going=%d", keep_going));
    void'($value$plusargs("period_ns=%f", period_ns));
    rules_only = $test$plusargs("rules_only");
    wrong_outcome = "";
    void'($value$plusargs("wrong=%s", wrong_outcome));
    void'($urandom(seed));
    options_read = 1'b1;
    $display("progress: test %s seed %0d stall %0d%% long stalls %0d clk %0.3f ns", test_name, seed, stall_percent,
             stall_long, period_ns);
    if (test_name == "") fail("no +test=NAME");
    start_clocks();

    // both resets for the minimum length
    #(real'(RESET_PCLK_CYCLES) * 2.0 * PCLK_HALF_NS + 0.3);
    rst_n = 1'b1;
    presetn = 1'b1;
    checks_armed = 1'b1;
    mark_progress();
    $display("progress: reset released at clk cycle %0d", cycle);

    if (wrong_outcome != "" && wrong_outcome != "flush_eob" && wrong_outcome != "flush_commit_flush"
        && wrong_outcome != "flush_commit_swap" && wrong_outcome != "snapshot" && wrong_outcome != "reset_flush"
        && wrong_outcome != "reset_accept") begin
      fail($sformatf("unknown +wrong=%s", wrong_outcome));
    end
    if (!rules_only) begin
      if (test_name == "resets") begin
        run_resets();
      end else begin
        play_vectors(test_name);
      end
      if (test_name == "commit") run_commit_directed();
      if (test_name == "flush") run_flush_directed();
    end
    if (test_name == "flush" || test_name == "commit" || test_name == "resets") run_rule_steps();
    else if (rules_only) fail("this run has no interface-rule steps");

    // end of run
    phase = "end of run";
    wait_expected("end of run");
    if (capture) fail("run ended in capture mode");
    if (received != expected.size()) fail($sformatf("%0d beats of %0d received", received, expected.size()));
    $display("progress: %0d beats matched, %0d primitives accepted", received, geo_accepted);
    $display("FIGURE cycles %0d", cycle);
    if (test_name == "workload") begin
      if (best_cycles == 0) fail("workload: no batch had a saturated window of 64 primitives or more");
      else $display("FIGURE pairs_per_kcycle %0d", best_pairs * 1000 / best_cycles);
      $display("FIGURE lanes %0d", afbin_pkg::NUM_LANES);
    end
    if (test_name == "latency") begin
      int largest;
      if (probe_values.size() == 0) fail("latency: no valid PROBE_CYCLES read");
      largest = 0;
      foreach (probe_values[i]) if (probe_values[i] > largest) largest = probe_values[i];
      $display("progress: %0d probes read", probe_values.size());
      foreach (probe_values[i]) $display("progress: probe %0d: %0d cycles", i, probe_values[i]);
      $display("FIGURE first_append_cycles %0d", largest);
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
