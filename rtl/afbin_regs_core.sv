// Core side of the register crossings
module afbin_regs_core
  import afbin_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_cross,
  // configuration handshake from APB
  input  logic        conf_request,
  input  logic        conf_enable,
  input  fp32_t       conf_guard_x,
  input  fp32_t       conf_guard_y,
  input  logic [15:0] conf_probe_id,
  input  logic        conf_probe_gen,
  output logic        conf_ack,
  // toggles from APB
  input  logic        flush_toggle,
  input  logic        commit_toggle,
  // status snapshot to APB
  input  logic        snap_request,
  output logic        snap_ack,
  output logic        snap_active_buf,
  output logic        snap_tables_valid,
  output logic        snap_commit_echo,
  output logic        snap_commit_busy,
  output logic        snap_enable,
  output logic        snap_busy,
  output logic        snap_probe_gen,
  output logic        snap_probe_valid,
  output logic [15:0] snap_probe_cycles,
  output logic [31:0] snap_prims,
  output logic [31:0] snap_pairs,
  output logic [31:0] snap_beats,
  output logic [31:0] snap_batches,
  // core
  output logic        core_enable,
  output fp32_t       guard_x,
  output fp32_t       guard_y,
  output logic [15:0] probe_id,
  output logic        probe_armed,
  output logic        flush_request,
  output logic        commit_request,
  input  logic        commit_done,
  input  logic        active_buf,
  input  logic        tables_valid,
  input  logic        busy,
  input  logic        probe_start,
  input  logic        probe_append,
  input  logic        prim_accepted,
  input  logic        pair_admitted,
  input  logic        beat_sent,
  input  logic        batch_done
);

  localparam fp32_t GUARD_RESET = 32'h40800000;

  // synchronised toggles and their last values
  logic        conf_sync;
  logic        flush_sync;
  logic        commit_sync;
  logic        snap_sync;
  logic        conf_seen;
  logic        flush_seen;
  logic        commit_seen;
  logic        snap_seen;
  logic        conf_edge;
  logic        commit_edge;
  logic        snap_edge;

  // commit bookkeeping
  logic        commit_waiting;
  logic        commit_outstanding;
  logic        commit_issued_toggle;
  logic        commit_echo;
  logic        commit_issue;

  // probe
  logic        probe_gen;
  logic        probe_running;
  logic        probe_valid;
  logic [15:0] probe_cycles;
  logic [15:0] probe_next;
  logic        probe_clear;

  // counters
  logic [31:0] prims;
  logic [31:0] pairs;
  logic [31:0] beats;
  logic [31:0] batches;

  afbin_sync u_sync_conf (
    .clk (clk),
    .rst (rst_cross),
    .d   (conf_request),
    .q   (conf_sync)
  );

  afbin_sync u_sync_flush (
    .clk (clk),
    .rst (rst_cross),
    .d   (flush_toggle),
    .q   (flush_sync)
  );

  afbin_sync u_sync_commit (
    .clk (clk),
    .rst (rst_cross),
    .d   (commit_toggle),
    .q   (commit_sync)
  );

  afbin_sync u_sync_snap (
    .clk (clk),
    .rst (rst_cross),
    .d   (snap_request),
    .q   (snap_sync)
  );

  // edge detection, reset by either reset so a one-sided reset makes no edge
  always_ff @(posedge clk) begin
    if (rst_cross) begin
      conf_seen <= 1'b0;
      flush_seen <= 1'b0;
      commit_seen <= 1'b0;
      snap_seen <= 1'b0;
    end else begin
      conf_seen <= conf_sync;
      flush_seen <= flush_sync;
      commit_seen <= commit_sync;
      snap_seen <= snap_sync;
    end
  end

  assign conf_edge = conf_sync != conf_seen;
  assign commit_edge = commit_sync != commit_seen;
  assign snap_edge = snap_sync != snap_seen;
  assign flush_request = flush_sync != flush_seen;
  assign conf_ack = conf_seen;
  assign snap_ack = snap_seen;

  // configuration, taken while the APB copy is held
  always_ff @(posedge clk) begin
    if (rst) begin
      core_enable <= 1'b0;
      guard_x <= GUARD_RESET;
      guard_y <= GUARD_RESET;
      probe_id <= '0;
    end else if (conf_edge) begin
      core_enable <= conf_enable;
      guard_x <= conf_guard_x;
      guard_y <= conf_guard_y;
      probe_id <= conf_probe_id;
    end
  end

  // commit: one request at a time to the replicator
  assign commit_issue = commit_waiting & ~commit_outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_outstanding <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      commit_request <= commit_issue;
      if (commit_issue) begin
        commit_outstanding <= 1'b1;
      end else if (commit_done) begin
        commit_outstanding <= 1'b0;
      end
    end
  end

  // the echo is the toggle of the request that was issued; after a reset of either side an
  // acknowledge still in flight echoes the reset value, so it cannot end a newer request
  always_ff @(posedge clk) begin
    if (rst_cross) begin
      commit_waiting <= 1'b0;
      commit_issued_toggle <= 1'b0;
      commit_echo <= 1'b0;
    end else begin
      if (commit_edge) begin
        commit_waiting <= 1'b1;
      end else if (commit_issue) begin
        commit_waiting <= 1'b0;
      end
      if (commit_issue) begin
        commit_issued_toggle <= commit_sync;
      end
      if (commit_done) begin
        commit_echo <= commit_issued_toggle;
      end
    end
  end

  // latency probe: cycles from the handshake to the first append. A PROBE_ID write arms it; either
  // reset and the first match disarm it, so the reset value of PROBE_ID, or an ID that the crossing
  // sends again after a reset, times nothing. The input FIFO marks a primitive only while armed.
  assign probe_clear = conf_edge & (conf_probe_gen != probe_gen);
  assign probe_next = probe_cycles == 16'hFFFF ? probe_cycles : probe_cycles + 16'd1;

  always_ff @(posedge clk) begin
    if (rst_cross) begin
      probe_gen <= 1'b0;
      probe_armed <= 1'b0;
      probe_running <= 1'b0;
      probe_valid <= 1'b0;
      probe_cycles <= '0;
    end else if (probe_clear) begin
      probe_gen <= conf_probe_gen;
      probe_armed <= 1'b1;
      probe_running <= 1'b0;
      probe_valid <= 1'b0;
      probe_cycles <= '0;
    end else if (probe_running) begin
      probe_cycles <= probe_next;
      if (probe_append) begin
        probe_running <= 1'b0;
        probe_valid <= 1'b1;
      end
    end else if (probe_start && probe_armed) begin
      probe_armed <= 1'b0;
      probe_running <= 1'b1;
      probe_cycles <= 16'd1;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      prims <= '0;
      pairs <= '0;
      beats <= '0;
      batches <= '0;
    end else begin
      prims <= prims + 32'(prim_accepted);
      pairs <= pairs + 32'(pair_admitted);
      beats <= beats + 32'(beat_sent);
      batches <= batches + 32'(batch_done);
    end
  end

  // snapshot, held until the next request
  always_ff @(posedge clk) begin
    if (rst_cross) begin
      snap_active_buf <= 1'b0;
      snap_tables_valid <= 1'b0;
      snap_commit_echo <= 1'b0;
      snap_commit_busy <= 1'b0;
      snap_enable <= 1'b0;
      snap_busy <= 1'b0;
      snap_probe_gen <= 1'b0;
      snap_probe_valid <= 1'b0;
      snap_probe_cycles <= '0;
      snap_prims <= '0;
      snap_pairs <= '0;
      snap_beats <= '0;
      snap_batches <= '0;
    end else if (snap_edge) begin
      snap_active_buf <= active_buf;
      snap_tables_valid <= tables_valid;
      snap_commit_echo <= commit_echo;
      snap_commit_busy <= commit_waiting | commit_outstanding;
      snap_enable <= core_enable;
      snap_busy <= busy;
      snap_probe_gen <= probe_gen;
      snap_probe_valid <= probe_valid;
      snap_probe_cycles <= probe_cycles;
      snap_prims <= prims;
      snap_pairs <= pairs;
      snap_beats <= beats;
      snap_batches <= batches;
    end
  end

endmodule
