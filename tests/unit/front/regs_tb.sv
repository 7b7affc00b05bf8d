// APB register and crossing unit bench
`timescale 1ns / 1ps
module regs_tb;
  import afbin_pkg::*;

  localparam realtime CLK_PERIOD = 0.909ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam realtime RESET_LENGTH = 160ns;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] GUARD_X = 12'h008;
  localparam logic [11:0] GUARD_Y = 12'h00C;
  localparam logic [11:0] PROBE_ID = 12'h010;
  localparam logic [11:0] PROBE_CYCLES = 12'h014;
  localparam logic [11:0] PRIMS = 12'h020;
  localparam logic [11:0] PAIRS = 12'h024;
  localparam logic [11:0] BEATS = 12'h028;
  localparam logic [11:0] BATCHES = 12'h02C;
  localparam logic [11:0] PLANE = 12'h800;

  // clocks, with a phase offset between them
  logic clk = 1'b0;
  logic pclk = 1'b0;
  initial begin
    #0.37ns;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // pins
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // resets
  logic rst_sync;
  logic rst_cross_sync;
  logic prst_sync;
  logic prst_cross_sync;
  logic rst;
  logic rst_cross;
  logic prst;
  logic prst_cross;
  logic reset_regs;
  logic reset_regs_cross;

  // core side
  logic        table_wen;
  logic [5:0]  table_waddr;
  logic [63:0] table_wdata;
  logic [63:0] table_wmask;
  logic        core_enable;
  fp32_t       guard_x;
  fp32_t       guard_y;
  logic [15:0] probe_id;
  logic        probe_armed;
  logic        flush_request;
  logic        commit_request;
  logic        commit_done = 1'b0;
  logic        active_buf = 1'b0;
  logic        tables_valid = 1'b0;
  logic        busy = 1'b0;
  logic        probe_start = 1'b0;
  logic        probe_append = 1'b0;
  logic        prim_accepted = 1'b0;
  logic        pair_admitted = 1'b0;
  logic        beat_sent = 1'b0;
  logic        batch_done = 1'b0;

  afbin_rst u_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .rst        (rst_sync),
    .rst_cross  (rst_cross_sync),
    .prst       (prst_sync),
    .prst_cross (prst_cross_sync)
  );

  afbin_dft u_dft (
    .test_mode       (1'b0),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .rst_sync        (rst_sync),
    .rst_cross_sync  (rst_cross_sync),
    .prst_sync       (prst_sync),
    .prst_cross_sync (prst_cross_sync),
    .rst             (rst),
    .rst_cross       (rst_cross),
    .prst            (prst),
    .prst_cross      (prst_cross)
  );

  // the top's reset stage for this unit
  always_ff @(posedge clk) begin
    reset_regs <= rst;
    reset_regs_cross <= rst_cross;
  end

  afbin_regs dut (
    .pclk           (pclk),
    .prst           (prst),
    .prst_cross     (prst_cross),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .table_wen      (table_wen),
    .table_waddr    (table_waddr),
    .table_wdata    (table_wdata),
    .table_wmask    (table_wmask),
    .clk            (clk),
    .rst            (reset_regs),
    .rst_cross      (reset_regs_cross),
    .scan_en        (1'b0),
    .core_enable    (core_enable),
    .guard_x        (guard_x),
    .guard_y        (guard_y),
    .probe_id       (probe_id),
    .probe_armed    (probe_armed),
    .flush_request  (flush_request),
    .commit_request (commit_request),
    .commit_done    (commit_done),
    .active_buf     (active_buf),
    .tables_valid   (tables_valid),
    .busy           (busy),
    .probe_start    (probe_start),
    .probe_append   (probe_append),
    .prim_accepted  (prim_accepted),
    .pair_admitted  (pair_admitted),
    .beat_sent      (beat_sent),
    .batch_done     (batch_done)
  );

  int errors = 0;
  int passed = 0;
  int failed = 0;

  // replicator stand-in: swap, then acknowledge after a delay
  int  commit_delay = 20;
  int  commit_countdown = 0;
  int  commit_swap_at = 0;
  logic commit_busy = 1'b0;
  int  flush_pulses = 0;
  int  commit_pulses = 0;

  always @(posedge clk) begin
    if (flush_request) begin
      flush_pulses++;
    end
    if (commit_request) begin
      commit_pulses++;
    end
    if (reset_regs) begin
      active_buf <= 1'b0;
      tables_valid <= 1'b0;
      commit_busy <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      commit_done <= 1'b0;
      if (commit_request) begin
        if (commit_busy) begin
          $display("ERROR %0t: commit request while the last one is in progress", $time);
          errors++;
        end
        commit_busy <= 1'b1;
        commit_countdown <= commit_delay;
        commit_swap_at <= commit_delay / 2;
      end else if (commit_busy) begin
        if (commit_countdown == commit_swap_at) begin
          active_buf <= ~active_buf;
        end
        if (commit_countdown == 0) begin
          tables_valid <= 1'b1;
          commit_done <= 1'b1;
          commit_busy <= 1'b0;
        end
        commit_countdown <= commit_countdown - 1;
      end
    end
  end

  // plane table written through the pclk port
  logic [63:0] table_model [64];
  int          table_writes = 0;

  always @(posedge pclk) begin
    if (table_wen) begin
      table_model[table_waddr] <= (table_model[table_waddr] & ~table_wmask) | (table_wdata & table_wmask);
      table_writes++;
    end
  end

  // pready low from the third pclk edge of presetn low, high again within four edges of its release
  int reset_edges = 0;
  int release_edges = 0;

  always @(negedge pclk) begin
    if (!presetn) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges > 3 && apb_pready) begin
        $display("ERROR %0t: apb_pready high during APB reset", $time);
        errors++;
      end
    end else begin
      reset_edges = 0;
      release_edges++;
      if (release_edges == 5 && !apb_pready) begin
        $display("ERROR %0t: apb_pready still low 4 cycles after presetn rose", $time);
        errors++;
      end
    end
  end

  task automatic check(input string name, input logic ok, input string detail);
    if (ok && errors == 0) begin
      $display("PASS %s: %s", name, detail);
      passed++;
    end else begin
      $display("FAIL %s: %s (%0d other errors)", name, detail, errors);
      failed++;
    end
    errors = 0;
  endtask

  // APB3 transfer; returns the read data and the error flag
  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic err);
    @(posedge pclk);
    #1ns;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1ns;
    apb_penable = 1'b1;
    @(negedge pclk);
    while (!apb_pready) @(negedge pclk);
    rdata = apb_prdata;
    err = apb_pslverr;
    @(posedge pclk);
    #1ns;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic expect_err);
    logic [31:0] rdata;
    logic err;
    apb_transfer(1'b1, addr, data, rdata, err);
    if (err !== expect_err) begin
      $display("ERROR %0t: write %h to %h gave pslverr %b, expected %b", $time, data, addr, err, expect_err);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic err;
    apb_transfer(1'b0, addr, '0, data, err);
    if (err !== 1'b0) begin
      $display("ERROR %0t: read of %h gave pslverr", $time, addr);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (want & mask)) begin
      $display("ERROR %0t: read %h gave %h, expected %h under mask %h", $time, addr, data, want, mask);
      errors++;
    end
  endtask

  // wait for the status crossing to refresh
  task automatic settle();
    #400ns;
  endtask

  // make the plane-table index known: one STATUS read after a refresh
  task automatic learn_index();
    logic [31:0] data;
    settle();
    apb_read(STATUS, data);
  endtask

  task automatic plane_write(input logic [2:0] viewport, input logic [1:0] word, input logic half,
                             input logic [31:0] data, input logic expect_err);
    apb_write(PLANE | {4'b0, viewport, word, half, 2'b00}, data, expect_err);
  endtask

  task automatic pulse_core(ref logic signal, input int count);
    repeat (count) begin
      @(posedge clk);
      #0.1ns;
      signal = 1'b1;
      @(posedge clk);
      #0.1ns;
      signal = 1'b0;
    end
  endtask

  // the input FIFO's side of the probe: a start in the cycle after the handshake, the first
  // append 24 cycles later, so a timed primitive reads 25 cycles
  task automatic probe_append_after(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1ns;
    probe_append = 1'b1;
    @(posedge clk);
    #0.1ns;
    probe_append = 1'b0;
    settle();
  endtask

  task automatic probe_primitive();
    pulse_core(probe_start, 1);
    probe_append_after(23);
  endtask

  task automatic wait_for_pready();
    while (!apb_pready) @(posedge pclk);
  endtask

  initial begin
    logic [31:0] data;
    int flushes_before;
    int commits_before;
    int writes_before;
    logic [5:0] waddr;

    $display("regs bench: both resets, %0t", RESET_LENGTH);
    #RESET_LENGTH;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_for_pready();

    // access in the first cycle after the reset ends
    expect_read(GUARD_X, 32'h40800000, '1);
    check("first_access", 1'b1, "GUARD_X read in the first cycle after presetn's reset ended");

    // register map
    $display("regs bench: register map");
    expect_read(CTRL, 32'h0, '1);
    expect_read(GUARD_Y, 32'h40800000, '1);
    expect_read(PROBE_ID, 32'h0, '1);
    expect_read(PROBE_CYCLES, 32'h0, '1);
    expect_read(PRIMS, 32'h0, '1);
    expect_read(BATCHES, 32'h0, '1);
    expect_read(12'h018, 32'h0, '1);
    expect_read(12'h030, 32'h0, '1);
    expect_read(12'h7FC, 32'h0, '1);
    expect_read(12'hA00, 32'h0, '1);
    expect_read(12'hFFC, 32'h0, '1);
    expect_read(PLANE, 32'h0, '1);
    apb_write(GUARD_X, 32'h3F800000, 1'b0);
    apb_write(GUARD_Y, 32'hC0000000, 1'b0);
    apb_write(PROBE_ID, 32'hFFFF1234, 1'b0);
    apb_write(12'h018, 32'hFFFFFFFF, 1'b0);
    apb_write(12'hFFC, 32'hFFFFFFFF, 1'b0);
    apb_write(CTRL, 32'hFFFFFFF9, 1'b0);
    expect_read(GUARD_X, 32'h3F800000, '1);
    expect_read(GUARD_Y, 32'hC0000000, '1);
    expect_read(PROBE_ID, 32'h00001234, '1);
    expect_read(CTRL, 32'h1, '1);
    expect_read(12'h018, 32'h0, '1);
    check("map", 1'b1, "reset values, read-write fields, unmapped reads 0 and writes ignored");

    // configuration crossing
    settle();
    check("config", core_enable && guard_x == 32'h3F800000 && guard_y == 32'hC0000000 && probe_id == 16'h1234,
          "enable, guard and probe ID reach the core");

    // plane writes refused until STATUS was read after a refresh
    $display("regs bench: pslverr rules");
    writes_before = table_writes;
    plane_write(3'd2, 2'd1, 1'b0, 32'h11111111, 1'b1);
    expect_read(STATUS, 32'h10, 32'h1B);
    check("status_enable", 1'b1, "STATUS shows the core enabled, buffer 0, tables not valid, index unknown");
    expect_read(STATUS, 32'h08, 32'h08);
    plane_write(3'd2, 2'd1, 1'b0, 32'h11111111, 1'b0);
    plane_write(3'd2, 2'd1, 1'b1, 32'h22222222, 1'b0);
    #50ns;
    waddr = {1'b1, 3'd2, 2'd1};
    check("plane_write", table_writes - writes_before == 2 && table_model[waddr] == 64'h22222222_11111111,
          $sformatf("%0d table writes, word %h = %h in the shadow buffer", table_writes - writes_before, waddr, table_model[waddr]));

    // commit: writes refused until the acknowledge returns
    $display("regs bench: commit");
    commits_before = commit_pulses;
    writes_before = table_writes;
    commit_delay = 200;
    apb_write(CTRL, 32'h5, 1'b0);
    expect_read(STATUS, 32'h04, 32'h04);
    plane_write(3'd0, 2'd0, 1'b0, 32'hDEADBEEF, 1'b1);
    apb_write(CTRL, 32'h5, 1'b0);
    settle();
    settle();
    expect_read(STATUS, 32'h0B, 32'h0F);
    plane_write(3'd7, 2'd2, 1'b1, 32'h33333333, 1'b0);
    #50ns;
    waddr = {1'b0, 3'd7, 2'd2};
    check("commit", commit_pulses - commits_before == 1 && table_writes - writes_before == 1
          && table_model[waddr][63:32] == 32'h33333333,
          $sformatf("%0d commit pulses for two commit writes, the second while pending; refused write during commit, next write to buffer 0",
                    commit_pulses - commits_before));

    // flush toggles
    $display("regs bench: flush");
    flushes_before = flush_pulses;
    repeat (5) apb_write(CTRL, 32'h3, 1'b0);
    settle();
    check("flush", flush_pulses - flushes_before == 5, $sformatf("%0d flush pulses for 5 writes", flush_pulses - flushes_before));

    // counters and busy through the snapshot
    $display("regs bench: counters");
    pulse_core(prim_accepted, 7);
    pulse_core(pair_admitted, 11);
    pulse_core(beat_sent, 13);
    pulse_core(batch_done, 3);
    busy = 1'b1;
    settle();
    expect_read(PRIMS, 32'd7, '1);
    expect_read(PAIRS, 32'd11, '1);
    expect_read(BEATS, 32'd13, '1);
    expect_read(BATCHES, 32'd3, '1);
    expect_read(STATUS, 32'h20, 32'h20);
    busy = 1'b0;
    settle();
    expect_read(STATUS, 32'h00, 32'h20);
    check("counters", 1'b1, "PRIMS 7, PAIRS 11, BEATS 13, BATCHES 3, busy high then low");

    // probe: start in the cycle after the handshake, append 24 cycles later
    $display("regs bench: probe");
    @(posedge clk);
    #0.1ns;
    probe_start = 1'b1;
    @(posedge clk);
    #0.1ns;
    probe_start = 1'b0;
    repeat (23) @(posedge clk);
    #0.1ns;
    probe_append = 1'b1;
    @(posedge clk);
    #0.1ns;
    probe_append = 1'b0;
    pulse_core(probe_start, 1);
    pulse_core(probe_append, 1);
    settle();
    expect_read(PROBE_CYCLES, 32'h8000_0019, '1);
    apb_write(PROBE_ID, 32'h5678, 1'b0);
    expect_read(PROBE_CYCLES, 32'h0, '1);
    settle();
    expect_read(PROBE_CYCLES, 32'h0, '1);
    check("probe", 1'b1, "25 cycles from the handshake to the first append, cleared by a PROBE_ID write");

    // core reset alone, after an odd number of flushes and commits
    $display("regs bench: rst_n alone");
    apb_write(CTRL, 32'h3, 1'b0);
    settle();
    flushes_before = flush_pulses;
    commits_before = commit_pulses;
    rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    #5ns;
    expect_read(GUARD_X, 32'h3F800000, '1);
    plane_write(3'd1, 2'd0, 1'b0, 32'h1, 1'b1);
    settle();
    check("core_reset_alone", flush_pulses == flushes_before && commit_pulses == commits_before
          && core_enable && guard_x == 32'h3F800000 && !tables_valid && active_buf == 1'b0,
          "no false flush or commit, APB registers kept and sent again, index unknown");
    expect_read(STATUS, 32'h10, 32'h1F);
    learn_index();
    writes_before = table_writes;
    plane_write(3'd1, 2'd0, 1'b0, 32'h44444444, 1'b0);
    #50ns;
    check("core_reset_shadow", table_writes - writes_before == 1 && table_model[{1'b1, 3'd1, 2'd0}][31:0] == 32'h44444444,
          "after the core reset the shadow buffer is 1 again");

    // APB reset alone, after an odd number of commits and flushes
    $display("regs bench: presetn alone");
    apb_write(CTRL, 32'h7, 1'b0);
    settle();
    settle();
    expect_read(STATUS, 32'h1, 32'h5);
    flushes_before = flush_pulses;
    commits_before = commit_pulses;
    presetn = 1'b0;
    #(RESET_LENGTH - 40ns);
    // transfers that wait out the reset complete in the cycles after it
    fork
      begin
        #40ns;
        presetn = 1'b1;
      end
      begin
        expect_read(GUARD_X, 32'h40800000, '1);
        plane_write(3'd1, 2'd0, 1'b0, 32'h1, 1'b1);
      end
    join
    expect_read(CTRL, 32'h0, '1);
    settle();
    check("apb_reset_alone", flush_pulses == flushes_before && commit_pulses == commits_before
          && !core_enable && active_buf == 1'b1 && tables_valid,
          "no false flush or commit, core keeps its buffer, enable sent again as 0");
    expect_read(STATUS, 32'h3, 32'h1F);
    learn_index();
    writes_before = table_writes;
    plane_write(3'd3, 2'd3, 1'b1, 32'h55555555, 1'b0);
    #50ns;
    check("apb_reset_shadow", table_writes - writes_before == 1 && table_model[{1'b0, 3'd3, 2'd3}][63:32] == 32'h55555555,
          "after the APB reset the index is learnt again and the shadow is buffer 0");

    // APB reset while a commit is in progress, then a new commit while the old one still runs
    $display("regs bench: presetn during a commit");
    commits_before = commit_pulses;
    commit_delay = 500;
    apb_write(CTRL, 32'h4, 1'b0);
    #60ns;
    presetn = 1'b0;
    #RESET_LENGTH;
    presetn = 1'b1;
    wait_for_pready();
    apb_write(CTRL, 32'h4, 1'b0);
    commit_delay = 400;
    expect_read(STATUS, 32'h04, 32'h04);
    while (commit_pulses - commits_before < 2) @(posedge clk);
    #150ns;
    expect_read(STATUS, 32'h04, 32'h04);
    #500ns;
    learn_index();
    expect_read(STATUS, 32'h0B, 32'h0F);
    check("apb_reset_in_commit", commit_pulses - commits_before == 2,
          $sformatf("%0d commits; the old acknowledge did not end the new commit, which waited and completed",
                    commit_pulses - commits_before));

    // either reset pulsed at random phases, no spurious pulses
    $display("regs bench: resets at random phases");
    flushes_before = flush_pulses;
    commits_before = commit_pulses;
    for (int r = 0; r < 20; r++) begin
      #(($urandom % 1000) * 0.01ns);
      if (r % 2 == 0) begin
        presetn = 1'b0;
      end else begin
        rst_n = 1'b0;
      end
      #RESET_LENGTH;
      presetn = 1'b1;
      rst_n = 1'b1;
      #(($urandom % 200) * 1ns);
    end
    settle();
    check("random_resets", flush_pulses == flushes_before && commit_pulses == commits_before,
          "20 single resets at random phases made no flush or commit");

    // the probe is armed by a PROBE_ID write alone: not by either reset, nor by the copy of
    // PROBE_ID that the crossing sends again after a reset
    $display("regs bench: probe arming");
    rst_n = 1'b0;
    presetn = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    presetn = 1'b1;
    settle();
    apb_write(CTRL, 32'h1, 1'b0);
    settle();
    probe_primitive();
    expect_read(PROBE_CYCLES, 32'h0, '1);
    check("probe_after_resets", !probe_armed && probe_id == 16'h0, "no PROBE_ID write after both resets: ID 0 is not timed");
    apb_write(PROBE_ID, 32'h0ABC, 1'b0);
    settle();
    check("probe_armed", probe_armed && probe_id == 16'h0ABC, "a PROBE_ID write arms the probe");
    pulse_core(probe_start, 1);
    @(posedge clk);
    #0.1ns;
    check("probe_first_match", !probe_armed, "the first match disarms the probe, so the FIFO marks no later match");
    probe_append_after(22);
    expect_read(PROBE_CYCLES, 32'h8000_0019, '1);
    // a later start while disarmed changes nothing
    pulse_core(probe_start, 1);
    pulse_core(probe_append, 1);
    settle();
    expect_read(PROBE_CYCLES, 32'h8000_0019, '1);
    check("probe_later_match", !probe_armed, "a later start while disarmed leaves the result as it was");
    // rst_n alone for 16 pclk cycles: PROBE_ID is kept and sent again, and the probe stays disarmed
    rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    settle();
    probe_primitive();
    expect_read(PROBE_ID, 32'h0ABC, '1);
    expect_read(PROBE_CYCLES, 32'h0, '1);
    check("probe_after_core_reset", !probe_armed && probe_id == 16'h0ABC, "after rst_n alone the resent PROBE_ID times nothing");
    // presetn alone for 16 pclk cycles, armed before it
    apb_write(PROBE_ID, 32'h0ABC, 1'b0);
    settle();
    presetn = 1'b0;
    #RESET_LENGTH;
    presetn = 1'b1;
    settle();
    probe_primitive();
    expect_read(PROBE_CYCLES, 32'h0, '1);
    check("probe_after_apb_reset", !probe_armed, "presetn alone clears the arming");
    // a timed primitive without a hit: the count runs, [31] stays clear
    apb_write(PROBE_ID, 32'h2222, 1'b0);
    settle();
    pulse_core(probe_start, 1);
    settle();
    expect_read(PROBE_CYCLES, 32'h0, '1);
    check("probe_no_hit", !probe_armed, "a timed primitive without a hit leaves PROBE_CYCLES at 0");

    $display("regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "regs bench failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $fatal(1, "regs bench: watchdog");
  end

endmodule
