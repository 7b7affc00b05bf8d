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

  // output register
  logic                 out_valid;
  logic [LANE_BITS-1:0] out_lane;
  logic [LANE_BITS-1:0] next_lane;
  logic                 out_free;
  logic                 out_null;
  logic                 out_probe;
  logic                 out_buf;
  logic [2:0]           out_viewport;
  logic [2:0]           out_flags;
  logic [15:0]          out_id;
  vertex_t [2:0]        out_vertices;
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

  // issue one pair a cycle, to the lane whose turn it is
  assign out_free = ~out_valid | pair_ready[out_lane];
  assign swap_now = commit_state == COMMIT_SWAP && issued == 8'd0;
  assign issue = prim_valid & out_free & ~swap_now;
  assign prim_ready = issue & last;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
      out_valid <= 1'b0;
      out_lane <= '0;
      next_lane <= '0;
    end else begin
      if (issue) begin
        issued <= last ? 8'd0 : issued | lowest;
        out_valid <= 1'b1;
        out_lane <= next_lane;
        next_lane <= next_lane == LANE_BITS'(NUM_LANES - 1) ? '0 : next_lane + 1'b1;
      end else if (out_free) begin
        out_valid <= 1'b0;
      end
    end
  end

  // pair fields; end of batch stays on the last pair only, reserved flags are not carried
  always_ff @(posedge clk) begin
    if (issue) begin
      out_null <= null_prim;
      out_probe <= prim_probe;
      out_buf <= active_buf;
      out_viewport <= viewport;
      out_flags <= {prim.flags[FLAG_CULL_FRONT], prim.flags[FLAG_CULL_BACK], prim.flags[FLAG_EOB] & last};
      out_id <= prim.id;
      out_vertices <= prim.v;
    end
  end

  assign pair.null_pair = out_null;
  assign pair.probe = out_probe;
  assign pair.table_buf = out_buf;
  assign pair.viewport = out_viewport;
  assign pair.flags = {5'b0, out_flags};
  assign pair.id = out_id;
  assign pair.v = out_vertices;

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      pair_valid[i] = out_valid && out_lane == LANE_BITS'(i);
    end
  end

  // old buffer still read by a lane or waiting in the output register
  assign old_buf = ~active_buf;

  always_comb begin
    old_busy = out_valid & (out_buf == old_buf);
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
