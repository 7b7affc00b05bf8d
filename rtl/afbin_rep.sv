// Replicator
module afbin_rep
  import afbin_pkg::*;
(
  input  logic  clk,
  input  logic  rst,
  input  logic  scan_en,
  input  logic  prim_valid,
  output logic  prim_ready,
  input  prim_t prim,
  input  logic  prim_probe,
  // lanes, strict rotation
  output logic  [NUM_LANES-1:0] pair_valid,
  input  logic  [NUM_LANES-1:0] pair_ready,
  output pair_t                 pair,
  // plane-table commit
  input  logic                       commit_request,  // one-cycle pulse from the crossing
  input  logic [NUM_LANES-1:0][1:0]  table_busy,
  output logic                       commit_done,     // one-cycle pulse: swapped and old reads finished
  output logic                       active_buf,
  output logic                       tables_valid
);


  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_SWAP,
    COMMIT_DRAIN
  } commit_state_t;

  // expansion of the current primitive
  logic [7:0]           issued;
  logic [7:0]           remaining;
  logic [7:0]           lowest;
  logic [2:0]           viewport;
  logic                 last;
  logic                 null_prim;

  // lane whose turn it is
  logic [LANE_BITS-1:0] next_lane;
  logic                 lane_ready;
  logic                 issue;

  // commit
  commit_state_t        commit_state;
  logic                 commit_pending;
  logic                 swap_now;
  logic                 old_buf;
  logic                 old_busy;
  logic                 drained;

  // lowest viewport still to issue
  assign remaining = prim.mask & ~issued;
  assign lowest = remaining & (~remaining + 8'd1);
  assign last = (remaining & ~lowest) == 8'd0;
  assign null_prim = prim.mask == 8'd0;

  always_comb begin
    viewport = 3'd0;
    for (int v = NUM_VIEWPORTS - 1; v >= 0; v--) begin
      if (lowest[v]) begin
        viewport = 3'(v);
      end
    end
  end

  // Pairs go from the FIFO's output register straight into the lane's intake register, so the
  // lane reads plane word 0 in the cycle the pair is issued. The lane's ready comes from its flops.
  assign swap_now = commit_state == COMMIT_SWAP && issued == 8'd0;

  always_comb begin
    lane_ready = 1'b0;
    for (int i = 0; i < NUM_LANES; i++) begin
      pair_valid[i] = prim_valid & ~swap_now & (next_lane == LANE_BITS'(i));
      if (next_lane == LANE_BITS'(i)) begin
        lane_ready = pair_ready[i];
      end
    end
  end

  assign issue = prim_valid & lane_ready & ~swap_now;
  assign prim_ready = issue & last;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
      next_lane <= '0;
    end else if (issue) begin
      issued <= last ? 8'd0 : issued | lowest;
      next_lane <= next_lane == LANE_BITS'(NUM_LANES - 1) ? '0 : next_lane + 1'b1;
    end
  end

  // Pair fields. The flags go as received, because an extended record carries them on every pair;
  // the lane closes the batch only after the pair marked last. Reserved flags are not carried.
  assign pair.null_pair = null_prim;
  assign pair.probe = prim_probe;
  assign pair.last = last;
  assign pair.table_buf = active_buf;
  assign pair.viewport = viewport;
  assign pair.flags = {5'b0, prim.flags[FLAG_CULL_FRONT], prim.flags[FLAG_CULL_BACK], prim.flags[FLAG_EOB]};
  assign pair.id = prim.id;
  assign pair.v = prim.v;

  // old buffer still read by a lane
  assign old_buf = ~active_buf;

  always_comb begin
    old_busy = 1'b0;
    for (int i = 0; i < NUM_LANES; i++) begin
      old_busy = old_busy | table_busy[i][old_buf];
    end
  end

  assign drained = commit_state == COMMIT_DRAIN && !old_busy;

  // commit: swap between primitives, then wait for the old buffer's reads
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_state <= COMMIT_IDLE;
      commit_pending <= 1'b0;
      commit_done <= 1'b0;
      active_buf <= 1'b0;
      tables_valid <= 1'b0;
    end else begin
      commit_done <= drained;
      commit_pending <= commit_request | (commit_pending & commit_state != COMMIT_IDLE);
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_pending) begin
            commit_state <= COMMIT_SWAP;
          end
        end
        COMMIT_SWAP: begin
          if (swap_now) begin
            active_buf <= ~active_buf;
            commit_state <= COMMIT_DRAIN;
          end
        end
        default: begin
          if (drained) begin
            tables_valid <= 1'b1;
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

endmodule
