// Input FIFO unit bench
`timescale 1ns / 1ps
module ifq_tb;
  import afbin_pkg::*;

  localparam realtime PERIOD = 0.909ns;
  localparam logic [15:0] PROBE = 16'h00AB;

  typedef enum int {READY_ALWAYS, READY_NEVER, READY_TWO_OF_THREE, READY_RANDOM, READY_ONE_OF_THREE} ready_mode_t;
  typedef enum int {VALID_ALWAYS, VALID_NEVER, VALID_RANDOM, VALID_ONE, VALID_BURST} valid_mode_t;

  typedef struct packed {
    logic  probe;
    prim_t prim;
  } entry_t;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         accept_enable = 1'b0;
  logic         flush_request = 1'b0;
  logic         geo_valid = 1'b0;
  logic         geo_ready;
  logic [415:0] geo_data = '0;
  logic         probe_armed = 1'b1;
  logic         probe_start;
  logic         prim_accepted;
  logic         prim_valid;
  logic         prim_ready = 1'b0;
  prim_t        prim;
  logic         prim_probe;

  afbin_ifq dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .accept_enable (accept_enable),
    .flush_request (flush_request),
    .geo_valid     (geo_valid),
    .geo_ready     (geo_ready),
    .geo_data      (geo_data),
    .probe_id      (PROBE),
    .probe_armed   (probe_armed),
    .probe_start   (probe_start),
    .prim_accepted (prim_accepted),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim          (prim),
    .prim_probe    (prim_probe)
  );

  always #(PERIOD / 2) clk = ~clk;

  // bench state
  entry_t      expected[$];
  int          cycle = 0;
  int          accepted = 0;
  int          delivered = 0;
  int          errors = 0;
  int          passed = 0;
  int          failed = 0;
  int          last_accept_cycle = 0;
  int          last_deliver_cycle = 0;
  logic        accepted_last = 1'b0;
  logic        match_last = 1'b0;
  int          burst_left = 0;
  int          ready_low_cycles = 0;
  ready_mode_t ready_mode = READY_ALWAYS;
  valid_mode_t valid_mode = VALID_NEVER;
  int          ready_phase = 0;
  int          flushes = 0;
  int          tokens_seen = 0;

  function automatic logic [415:0] random_prim();
    logic [415:0] data;
    for (int w = 0; w < 13; w++) begin
      data[w*32 +: 32] = $urandom;
    end
    // every fourth primitive carries the probed ID
    if (($urandom % 4) == 0) begin
      data[399:384] = PROBE;
    end
    return data;
  endfunction

  function automatic entry_t token_entry();
    entry_t e;
    e = '0;
    e.prim.flags = 8'h01;
    return e;
  endfunction

  // scoreboard at the clock edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (prim_accepted !== accepted_last) begin
        $display("ERROR cycle %0d: prim_accepted %b, expected %b", cycle, prim_accepted, accepted_last);
        errors++;
      end
      if (!geo_ready && accept_enable) ready_low_cycles++;
      if (probe_start !== (accepted_last & match_last)) begin
        $display("ERROR cycle %0d: probe_start %b, expected %b", cycle, probe_start, accepted_last & match_last);
        errors++;
      end
      if (prim_valid && prim_ready) begin
        entry_t got;
        got.prim = prim;
        got.probe = prim_probe;
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: output with nothing expected, id %h", cycle, prim.id);
          errors++;
        end else begin
          entry_t want;
          want = expected.pop_front();
          // the token's vertices are not defined
          if (want.prim.mask == 8'h00 && want.prim.flags == 8'h01 && want.prim.id == 16'h0 && want.probe == 1'b0) begin
            got.prim.v = '0;
            tokens_seen++;
          end
          if (got !== want) begin
            $display("ERROR cycle %0d: output id %h mask %h flags %h probe %b, expected id %h mask %h flags %h probe %b",
                     cycle, got.prim.id, got.prim.mask, got.prim.flags, got.probe,
                     want.prim.id, want.prim.mask, want.prim.flags, want.probe);
            errors++;
          end
        end
        delivered++;
        last_deliver_cycle = cycle;
      end
      accepted_last <= geo_valid & geo_ready;
      // the FIFO marks a match only while the probe is armed
      match_last <= (geo_data[399:384] == PROBE) & probe_armed;
      if (geo_valid && geo_ready) begin
        entry_t e;
        e.prim = prim_t'(geo_data);
        e.probe = (geo_data[399:384] == PROBE) & probe_armed;
        expected.push_back(e);
        accepted++;
        last_accept_cycle = cycle;
      end
      if (flush_request) begin
        expected.push_back(token_entry());
      end
    end
  end

  // drive between edges
  always @(negedge clk) begin
    if (accepted_last) begin
      geo_valid <= 1'b0;
    end
    case (valid_mode)
      VALID_ALWAYS: begin
        if (!geo_valid || accepted_last) begin
          geo_valid <= 1'b1;
          geo_data <= random_prim();
        end
      end
      VALID_RANDOM: begin
        if (!geo_valid || accepted_last) begin
          geo_valid <= ($urandom % 3) != 0;
          geo_data <= random_prim();
        end
      end
      VALID_BURST: begin
        if (!geo_valid || accepted_last) begin
          if (burst_left > 0) begin
            geo_valid <= 1'b1;
            geo_data <= random_prim();
            burst_left <= burst_left - 1;
          end else begin
            valid_mode <= VALID_NEVER;
          end
        end
      end
      VALID_ONE: begin
        if (!geo_valid || accepted_last) begin
          geo_valid <= 1'b1;
          geo_data <= random_prim();
          valid_mode <= VALID_NEVER;
        end
      end
      default: begin
      end
    endcase
    ready_phase <= (ready_phase + 1) % 3;
    case (ready_mode)
      READY_ALWAYS: prim_ready <= 1'b1;
      READY_NEVER: prim_ready <= 1'b0;
      READY_TWO_OF_THREE: prim_ready <= ready_phase != 2;
      // the lane's rate for a one-pair primitive: one taken every 3 cycles
      READY_ONE_OF_THREE: prim_ready <= ready_phase == 2;
      default: prim_ready <= ($urandom % 4) != 0;
    endcase
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic check(input string name, input logic ok, input string detail);
    if (ok && errors == 0) begin
      $display("PASS %s: %s", name, detail);
      passed++;
    end else begin
      $display("FAIL %s: %s (%0d scoreboard errors)", name, detail, errors);
      failed++;
    end
    errors = 0;
  endtask

  task automatic drain();
    valid_mode = VALID_NEVER;
    ready_mode = READY_ALWAYS;
    wait_cycles(100);
  endtask

  // offer primitives with the consumer stopped until geo_ready has stayed low for 50 cycles
  task automatic fill_until_full();
    int low;
    ready_mode = READY_NEVER;
    valid_mode = VALID_ALWAYS;
    low = 0;
    while (low < 50) begin
      @(posedge clk);
      low = geo_ready ? 0 : low + 1;
    end
  endtask

  task automatic pulse_flush();
    @(negedge clk);
    flush_request = 1'b1;
    @(negedge clk);
    flush_request = 1'b0;
    flushes++;
  endtask

  initial begin
    int start_accepted;
    int start_delivered;
    int hs_cycle;
    int low_cycles;
    int tokens_before;
    int deliver_cycle;
    int first_cycle;
    int burst_cycles;
    logic ready_in_reset;

    $display("ifq bench: reset");
    ready_in_reset = 1'b0;
    // outputs are sampled between edges, from the second cycle of reset on
    @(posedge clk);
    repeat (8) begin
      @(negedge clk);
      ready_in_reset = ready_in_reset | (geo_ready !== 1'b0);
    end
    @(negedge clk);
    rst = 1'b0;
    wait_cycles(4);
    check("reset", !ready_in_reset && !geo_ready && !prim_valid, "geo_ready low in reset and while accept_enable is 0");

    accept_enable = 1'b1;
    wait_cycles(2);

    // one primitive on an idle block
    $display("ifq bench: bypass latency");
    ready_mode = READY_ALWAYS;
    @(negedge clk);
    valid_mode = VALID_ONE;
    @(posedge clk);
    while (!(geo_valid && geo_ready)) @(posedge clk);
    hs_cycle = cycle;
    @(posedge clk);
    while (!(prim_valid && prim_ready)) @(posedge clk);
    deliver_cycle = cycle;
    wait_cycles(4);
    check("bypass_latency", deliver_cycle - hs_cycle == 2,
          $sformatf("%0d cycles from the geo handshake to the replicator handshake (2 expected)", deliver_cycle - hs_cycle));

    // one primitive a cycle in and out
    $display("ifq bench: sustained rate");
    valid_mode = VALID_ALWAYS;
    ready_mode = READY_ALWAYS;
    wait_cycles(20);
    start_accepted = accepted;
    start_delivered = delivered;
    wait_cycles(500);
    check("sustained", accepted - start_accepted == 500 && delivered - start_delivered == 500,
          $sformatf("%0d accepted and %0d delivered in 500 cycles", accepted - start_accepted, delivered - start_delivered));
    drain();

    // two of three cycles taken, input held valid
    $display("ifq bench: two of three cycles");
    valid_mode = VALID_ALWAYS;
    ready_mode = READY_TWO_OF_THREE;
    wait_cycles(300);
    start_accepted = accepted;
    start_delivered = delivered;
    wait_cycles(3000);
    check("two_of_three", accepted - start_accepted >= 1995 && delivered - start_delivered >= 1995,
          $sformatf("%0d accepted and %0d delivered in 3000 cycles (2000 offered by the consumer)",
                    accepted - start_accepted, delivered - start_delivered));
    drain();

    // two of three cycles taken, starting from a full FIFO
    $display("ifq bench: two of three cycles from full");
    valid_mode = VALID_ALWAYS;
    ready_mode = READY_NEVER;
    wait_cycles(200);
    ready_mode = READY_TWO_OF_THREE;
    wait_cycles(600);
    start_accepted = accepted;
    start_delivered = delivered;
    wait_cycles(3000);
    check("two_of_three_from_full", accepted - start_accepted >= 1995 && delivered - start_delivered >= 1995,
          $sformatf("%0d accepted and %0d delivered in 3000 cycles (2000 offered by the consumer)",
                    accepted - start_accepted, delivered - start_delivered));
    drain();

    // one cycle in two taken, starting from a full FIFO
    $display("ifq bench: random consumer then one of two cycles");
    valid_mode = VALID_ALWAYS;
    ready_mode = READY_RANDOM;
    wait_cycles(1000);
    ready_mode = READY_ALWAYS;
    wait_cycles(600);
    start_accepted = accepted;
    start_delivered = delivered;
    wait_cycles(1000);
    check("full_rate_after_stalls", accepted - start_accepted >= 995 && delivered - start_delivered >= 995,
          $sformatf("%0d accepted and %0d delivered in 1000 cycles after random stalls",
                    accepted - start_accepted, delivered - start_delivered));
    drain();

    // fill until geo_ready stays low, then drain in order
    $display("ifq bench: full and empty");
    start_accepted = accepted;
    fill_until_full();
    check("full", accepted - start_accepted == 68 && !geo_ready && prim_valid,
          $sformatf("%0d entries held when full (64 in the macros, 4 in flops)", accepted - start_accepted));
    valid_mode = VALID_NEVER;
    start_delivered = delivered;
    ready_mode = READY_ALWAYS;
    wait_cycles(100);
    check("empty", delivered - start_delivered == accepted - start_accepted && !prim_valid && expected.size() == 0 && geo_ready,
          $sformatf("%0d delivered in order, then prim_valid low and geo_ready high", delivered - start_delivered));

    // flush tokens in traffic, with the consumer stalling
    $display("ifq bench: flush tokens");
    tokens_before = tokens_seen;
    valid_mode = VALID_RANDOM;
    ready_mode = READY_RANDOM;
    for (int f = 0; f < 20; f++) begin
      wait_cycles($urandom % 40);
      pulse_flush();
    end
    // a flush with the block idle and empty
    drain();
    pulse_flush();
    drain();
    check("flush", tokens_seen - tokens_before == 21 && expected.size() == 0,
          $sformatf("%0d tokens delivered in order behind the primitives accepted before them", tokens_seen - tokens_before));

    // random traffic
    $display("ifq bench: random traffic");
    valid_mode = VALID_RANDOM;
    ready_mode = READY_RANDOM;
    wait_cycles(5000);
    drain();
    check("random", expected.size() == 0, $sformatf("%0d primitives through in order", delivered));

    // a burst at the lane's rate for one-pair primitives: while the lane reads the macros one
    // cycle in 3, the other 2 are free for writes, so the FIFO takes 2 entries in 3 cycles
    $display("ifq bench: burst at the lane rate");
    drain();
    ready_mode = READY_ONE_OF_THREE;
    start_accepted = accepted;
    first_cycle = -1;
    ready_low_cycles = 0;
    @(negedge clk);
    burst_left = 40;
    valid_mode = VALID_BURST;
    while (accepted - start_accepted < 40) begin
      @(posedge clk);
      if (first_cycle < 0 && accepted > start_accepted) first_cycle = cycle;
    end
    burst_cycles = last_accept_cycle - first_cycle + 1;
    low_cycles = ready_low_cycles;
    drain();
    check("burst_lane_rate", burst_cycles <= 62 && expected.size() == 0,
          $sformatf("40 entries taken in %0d cycles at one read in 3 cycles (at most 62: 2 in 3 cycles once the first entry spills), geo_ready low in %0d cycles",
                    burst_cycles, low_cycles));

    // flush requests while the FIFO is full: each one gives its own token
    $display("ifq bench: flush requests while full");
    tokens_before = tokens_seen;
    fill_until_full();
    valid_mode = VALID_NEVER;
    for (int f = 0; f < 4; f++) begin
      pulse_flush();
      wait_cycles(20);
    end
    ready_mode = READY_ALWAYS;
    wait_cycles(200);
    check("flush_while_full", tokens_seen - tokens_before == 4 && expected.size() == 0,
          $sformatf("%0d tokens from 4 flush requests made while the FIFO was full", tokens_seen - tokens_before));

    // disarmed probe: matching primitives are neither marked nor start the probe
    $display("ifq bench: probe disarmed");
    @(negedge clk);
    probe_armed = 1'b0;
    valid_mode = VALID_RANDOM;
    ready_mode = READY_RANDOM;
    start_accepted = accepted;
    wait_cycles(400);
    drain();
    @(negedge clk);
    probe_armed = 1'b1;
    check("probe_disarmed", expected.size() == 0 && accepted - start_accepted > 100,
          $sformatf("%0d primitives through with the probe disarmed, none marked", accepted - start_accepted));

    // accept_enable low stops input
    $display("ifq bench: accept_enable");
    valid_mode = VALID_ALWAYS;
    ready_mode = READY_ALWAYS;
    wait_cycles(10);
    @(negedge clk);
    accept_enable = 1'b0;
    wait_cycles(1);
    start_accepted = accepted;
    wait_cycles(50);
    check("accept_enable", accepted - start_accepted <= 1 && !geo_ready,
          $sformatf("%0d accepted after accept_enable fell", accepted - start_accepted));
    drain();

    $display("ifq: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ifq bench failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $fatal(1, "ifq bench: watchdog");
  end

endmodule
