// Admission
module afbin_adm
  import afbin_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  // lane results in rotation
  input  logic   [NUM_LANES-1:0] setup_valid,
  output logic   [NUM_LANES-1:0] setup_take,
  input  setup_t [NUM_LANES-1:0] setup,
  // walkers
  input  logic   [NUM_LANES-1:0] walk_ready,
  output logic   [NUM_LANES-1:0] walk_load,
  output entry_t                 walk_entry,
  // record store write port
  output logic         rec_we,
  output logic [8:0]   rec_id,
  output logic [255:0] rec_data,
  // per-viewport order of admitted pairs, for the crossbar
  output logic                         order_push,
  output logic [2:0]                   order_viewport,
  output logic [LANE_BITS-1:0] order_lane,
  // writer feedback
  input  logic [NUM_VIEWPORTS-1:0]       marker_done,    // end-of-pair marker passed writer v
  input  logic [NUM_VIEWPORTS-1:0][8:0]  marker_reserve, // that pair's reserve
  input  logic [NUM_VIEWPORTS-1:0][9:0]  next_free,      // chunks allocated in this batch
  // release
  output logic release_start,       // batch closed and every append landed
  output logic release_empty,       // the batch has no entries
  input  logic release_done,        // release finished, maps cleared
  output logic batch_reset,         // one cycle: clear allocators and touched maps
  // counters
  output logic pair_admitted
);


  typedef enum logic [1:0] {
    OPEN,
    CLOSING,
    RELEASING,
    RESETTING
  } state_t;

  state_t               state;
  logic [LANE_BITS-1:0] lane;
  logic                 second_beat;
  logic [9:0]           ids_used;
  logic [9:0]           outstanding [NUM_VIEWPORTS];
  logic [9:0]           in_flight;
  logic                 batch_has_pair;
  logic [255:0]         record_high;

  // Lane whose turn it is, chosen by comparison so that no index passes a one-lane array
  logic   offered;
  setup_t offer;
  logic   lane_walk_ready;

  always_comb begin
    offered = 1'b0;
    offer = setup[0];
    lane_walk_ready = 1'b0;
    for (int i = 0; i < NUM_LANES; i++) begin
      if (lane == LANE_BITS'(i)) begin
        offered = setup_valid[i];
        offer = setup[i];
        lane_walk_ready = walk_ready[i];
      end
    end
  end

  // Admission rule
  // Records are never returned within a batch, so a record shortfall closes the batch at once. A chunk
  // shortfall waits while older pairs of the viewport hold reservations, since their markers return the
  // unused rest. Once none is left, next_free is that viewport's final use by every older pair (a writer
  // counts an allocation no later than the marker of its pair), and the pair closes the batch if it
  // still does not fit. Both are the rule "close in front when, with every older pair finished, the
  // pair does not fit". An early admission is safe because next_free + outstanding bounds the final use.
  logic        listening;
  logic [1:0]  need;
  logic [10:0] ids_wanted;
  logic [10:0] chunks_wanted;
  logic        ids_fit;
  logic        chunks_fit;
  logic        viewport_idle;
  logic        take_null;
  logic        admit;
  logic        close_in_front;
  logic        close_after;
  logic        lane_moves;

  assign listening = (state == OPEN) & ~second_beat & offered;
  assign need = offer.extended ? 2'd2 : 2'd1;
  assign ids_wanted = {1'b0, ids_used} + {9'd0, need};
  assign chunks_wanted = {1'b0, next_free[offer.viewport]} + {1'b0, outstanding[offer.viewport]}
                         + {2'd0, offer.reserve};
  assign ids_fit = ids_wanted <= 11'(NUM_RECORDS);
  assign chunks_fit = chunks_wanted <= 11'(NUM_CHUNKS);
  assign viewport_idle = outstanding[offer.viewport] == '0;

  assign take_null = listening & offer.null_pair;
  assign admit = listening & ~offer.null_pair & ids_fit & chunks_fit & lane_walk_ready;
  assign close_in_front = listening & ~offer.null_pair & (~ids_fit | (~chunks_fit & viewport_idle));
  assign close_after = (take_null | admit) & offer.eob;
  assign lane_moves = take_null | admit;

  // Handshakes of this cycle
  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      setup_take[i] = lane_moves & (lane == LANE_BITS'(i));
      walk_load[i] = admit & (lane == LANE_BITS'(i));
    end
  end

  assign walk_entry.extended = offer.extended;
  assign walk_entry.id = ids_used[8:0];
  assign order_push = admit;
  assign order_viewport = offer.viewport;
  assign order_lane = lane;

  // Rotation and batch state
  logic [NUM_VIEWPORTS-1:0] viewport_admit;
  logic [9:0]               markers;

  always_comb begin
    markers = '0;
    for (int v = 0; v < NUM_VIEWPORTS; v++) begin
      viewport_admit[v] = admit & (offer.viewport == 3'(v));
      markers = markers + {9'd0, marker_done[v]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= OPEN;
      lane <= '0;
      second_beat <= 1'b0;
      ids_used <= '0;
      in_flight <= '0;
      batch_has_pair <= 1'b0;
      release_start <= 1'b0;
      release_empty <= 1'b0;
      batch_reset <= 1'b0;
      pair_admitted <= 1'b0;
      for (int v = 0; v < NUM_VIEWPORTS; v++)
        outstanding[v] <= '0;
    end else begin
      second_beat <= admit & offer.extended;
      pair_admitted <= admit;
      release_start <= 1'b0;
      batch_reset <= 1'b0;
      in_flight <= in_flight + {9'd0, admit} - markers;
      for (int v = 0; v < NUM_VIEWPORTS; v++) begin
        outstanding[v] <= outstanding[v] + (viewport_admit[v] ? {1'b0, offer.reserve} : 10'd0)
                          - (marker_done[v] ? {1'b0, marker_reserve[v]} : 10'd0);
      end
      if (lane_moves)
        lane <= (lane == LANE_BITS'(NUM_LANES - 1)) ? '0 : lane + 1'b1;
      if (admit) begin
        ids_used <= ids_wanted[9:0];
        batch_has_pair <= 1'b1;
      end
      case (state)
        OPEN: begin
          if (close_in_front | close_after)
            state <= CLOSING;
        end
        CLOSING: begin
          if ((in_flight == '0) & ~second_beat) begin
            release_start <= 1'b1;
            release_empty <= ~batch_has_pair;
            state <= RELEASING;
          end
        end
        RELEASING: begin
          if (release_done) begin
            batch_reset <= 1'b1;
            state <= RESETTING;
          end
        end
        default: begin
          ids_used <= '0;
          batch_has_pair <= 1'b0;
          state <= OPEN;
        end
      endcase
    end
  end

  // Record writes, one cycle after admission; an extended record's second half follows a cycle later.
  always_ff @(posedge clk) begin
    if (rst)
      rec_we <= 1'b0;
    else
      rec_we <= admit | second_beat;
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      rec_id <= ids_used[8:0];
      rec_data <= offer.record[255:0];
      record_high <= offer.record[511:256];
    end else if (second_beat) begin
      rec_id <= rec_id + 9'd1;
      rec_data <= record_high;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(admit & ~lane_walk_ready));
      assert (!((state == RESETTING) & (in_flight != '0)));
      for (int v = 0; v < NUM_VIEWPORTS; v++)
        assert (!((state == RESETTING) & (outstanding[v] != '0)));
    end
  end

  // scan_en has no use here: the unit has no clock gate.
  logic unused_inputs;
  assign unused_inputs = scan_en ^ offer.probe ^ (|{offer.bx0, offer.bx1, offer.by0, offer.by1})
                         ^ (|{offer.edge_a, offer.edge_b, offer.edge_c});

endmodule
