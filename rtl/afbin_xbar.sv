// Lane-to-viewport append crossbar
module afbin_xbar
  import afbin_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  // admission order per viewport
  input  logic                         order_push,
  input  logic [2:0]                   order_viewport,
  input  logic [LANE_BITS-1:0] order_lane,
  // walkers
  input  logic [NUM_LANES-1:0] hit_valid,
  output logic [NUM_LANES-1:0] hit_ready,
  input  hit_t [NUM_LANES-1:0] hit,
  // writers
  output logic [NUM_VIEWPORTS-1:0] append_valid,
  input  logic [NUM_VIEWPORTS-1:0] append_ready,
  output hit_t [NUM_VIEWPORTS-1:0] append
);


  // A pair enters its viewport's order at admission and leaves when its marker is taken here. Until then
  // it is in its lane's walker, which holds at most WALKER_PAIRS pairs: one under search or walk and one
  // in each of the two entries of its hit queue (a pair owns at least one entry until its marker goes).
  // Every pair of a viewport may sit in different lanes at once, so the order needs
  // WALKER_PAIRS * NUM_LANES entries.
  localparam int WALKER_PAIRS = 3;
  localparam int ORDER_DEPTH = WALKER_PAIRS * NUM_LANES;
  localparam int COUNT_BITS = $clog2(ORDER_DEPTH + 1);

  // The oldest unfinished pair heads both its lane's walker queue and its viewport's order, so a writer
  // always has a lane to take from and the crossbar cannot deadlock.

  // Order of each viewport, head in slot 0
  // The slots are packed into one word per viewport, so that slot s lies at bits s * LANE_BITS of the
  // word in every reading of the RTL. As an unpacked dimension, Yosys put slot 0 at the top of the word.
  logic [ORDER_DEPTH-1:0][LANE_BITS-1:0] order [NUM_VIEWPORTS];
  logic [COUNT_BITS-1:0] order_count [NUM_VIEWPORTS];
  logic [NUM_VIEWPORTS-1:0] order_pop;

  // Per viewport: the head lane's hit, when it is for this viewport
  logic [LANE_BITS-1:0]     head_lane [NUM_VIEWPORTS];
  logic [NUM_VIEWPORTS-1:0] offered;
  hit_t                     offer [NUM_VIEWPORTS];
  logic [NUM_VIEWPORTS-1:0] taken;

  // The head lane's hit is chosen by comparison, so that no index passes a one-lane array.
  logic [NUM_VIEWPORTS-1:0] head_valid;

  always_comb begin
    for (int v = 0; v < NUM_VIEWPORTS; v++) begin
      head_lane[v] = order[v][0];
      offer[v] = hit[0];
      head_valid[v] = 1'b0;
      for (int i = 0; i < NUM_LANES; i++) begin
        if (head_lane[v] == LANE_BITS'(i)) begin
          offer[v] = hit[i];
          head_valid[v] = hit_valid[i];
        end
      end
      offered[v] = (order_count[v] != '0) & head_valid[v] & (offer[v].viewport == 3'(v));
      taken[v] = offered[v] & append_ready[v];
      order_pop[v] = taken[v] & offer[v].marker;
    end
  end

  // The writer's lookup stage registers the append, so the crossbar adds no cycle to the first append.
  assign append_valid = offered;

  always_comb begin
    for (int v = 0; v < NUM_VIEWPORTS; v++)
      append[v] = offer[v];
  end

  always_comb begin
    hit_ready = '0;
    for (int v = 0; v < NUM_VIEWPORTS; v++) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        if (taken[v] & (head_lane[v] == LANE_BITS'(i)))
          hit_ready[i] = 1'b1;
      end
    end
  end

  // Order queues
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int v = 0; v < NUM_VIEWPORTS; v++)
        order_count[v] <= '0;
    end else begin
      for (int v = 0; v < NUM_VIEWPORTS; v++) begin
        order_count[v] <= order_count[v]
                          + COUNT_BITS'(order_push & (order_viewport == 3'(v)))
                          - COUNT_BITS'(order_pop[v]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VIEWPORTS; v++) begin
      for (int s = 0; s < ORDER_DEPTH; s++) begin
        if (order_pop[v] & (s + 1 < ORDER_DEPTH))
          order[v][s] <= order[v][(s + 1) % ORDER_DEPTH];
        if (order_push & (order_viewport == 3'(v))) begin
          if (order_pop[v] & (32'(order_count[v]) == s + 1))
            order[v][s] <= LANE_BITS'(order_lane);
          if (~order_pop[v] & (32'(order_count[v]) == s))
            order[v][s] <= LANE_BITS'(order_lane);
        end
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int v = 0; v < NUM_VIEWPORTS; v++)
        assert (!(order_push & (order_viewport == 3'(v)) & ~order_pop[v] & (32'(order_count[v]) == ORDER_DEPTH)));
    end
  end

  // scan_en has no use here: the unit has no clock gate.
  logic unused_inputs;
  assign unused_inputs = scan_en;

endmodule
