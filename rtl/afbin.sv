// Archerfish-BIN top
module afbin
  import afbin_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // primitives from the geometry engine
  input  logic         geo_valid,
  output logic         geo_ready,
  input  logic [415:0] geo_data,
  // beats to the rasterizer
  output logic         rast_valid,
  input  logic         rast_ready,
  output logic [271:0] rast_data,
  // APB3
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BUSY_HOLD = 32;

  // resets
  logic rst_sync;
  logic rst_cross_sync;
  logic prst_sync;
  logic prst_cross_sync;
  logic rst;
  logic rst_cross;
  logic prst;
  logic prst_cross;
  logic reset_ifq;
  logic reset_rep;
  logic reset_adm;
  logic reset_xbar;
  logic reset_rec;
  logic reset_rel;
  logic reset_out;
  logic reset_regs;
  logic reset_regs_cross;

  // input FIFO and replicator
  logic        accept_enable;
  logic        flush_request;
  logic [15:0] probe_id;
  logic        probe_armed;
  logic        probe_start;
  logic        prim_accepted;
  logic        prim_valid;
  logic        prim_ready;
  prim_t       prim;
  logic        prim_probe;
  logic [NUM_LANES-1:0]      pair_valid;
  logic [NUM_LANES-1:0]      pair_ready;
  pair_t                     pair;
  logic                      commit_request;
  logic [NUM_LANES-1:0][1:0] table_busy;
  logic                      commit_done;
  logic                      active_buf;
  logic                      tables_valid;

  // configuration and plane-table writes
  logic        core_enable;
  fp32_t       guard_x;
  fp32_t       guard_y;
  logic        table_wen;
  logic [5:0]  table_waddr;
  logic [63:0] table_wdata;
  logic [63:0] table_wmask;

  // lanes and walkers
  logic   [NUM_LANES-1:0] setup_valid;
  logic   [NUM_LANES-1:0] setup_take;
  setup_t [NUM_LANES-1:0] setup;
  logic   [NUM_LANES-1:0] walk_ready;
  logic   [NUM_LANES-1:0] walk_load;
  entry_t                 walk_entry;
  logic   [NUM_LANES-1:0] hit_valid;
  logic   [NUM_LANES-1:0] hit_ready;
  hit_t   [NUM_LANES-1:0] hit;

  // admission
  logic                         rec_we;
  logic [8:0]                   rec_write_id;
  logic [255:0]                 rec_write_data;
  logic                         order_push;
  logic [2:0]                   order_viewport;
  logic [LANE_BITS-1:0]         order_lane;
  logic                         release_start;
  logic                         release_empty;
  logic                         release_done;
  logic                         batch_reset;
  logic                         pair_admitted;

  // writers
  logic [NUM_VIEWPORTS-1:0]          append_valid;
  logic [NUM_VIEWPORTS-1:0]          append_ready;
  hit_t [NUM_VIEWPORTS-1:0]          append;
  logic [NUM_VIEWPORTS-1:0]          marker_done;
  logic [NUM_VIEWPORTS-1:0][8:0]     marker_reserve;
  logic [NUM_VIEWPORTS-1:0][9:0]     next_free;
  logic [NUM_VIEWPORTS-1:0]          probe_append;
  logic [NUM_VIEWPORTS-1:0][255:0]   touched;
  logic [NUM_VIEWPORTS-1:0]          rel_table_read;
  logic [7:0]                        rel_bin;
  ht_word_t [NUM_VIEWPORTS-1:0]      rel_word;
  logic [NUM_VIEWPORTS-1:0]          rel_pool_read;
  logic [8:0]                        rel_chunk;
  chunk_t [NUM_VIEWPORTS-1:0]        rel_chunk_data;

  // release, record store and output
  logic         rec_re;
  logic [8:0]   rec_read_id;
  logic [255:0] rec_read_data;
  logic         beat_valid;
  logic         beat_ready;
  beat_t        beat;
  logic         beat_sent;

  // activity
  logic                         release_active;
  logic                         activity;
  logic [$clog2(BUSY_HOLD)-1:0] busy_hold;
  logic                         busy;

  // reset synchronisers, then the test-mode bypass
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
    .test_mode       (test_mode),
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

  // one reset register per unit, so each copy travels one cycle across the die
  always_ff @(posedge clk) begin
    reset_ifq <= rst;
    reset_rep <= rst;
    reset_adm <= rst;
    reset_xbar <= rst;
    reset_rec <= rst;
    reset_rel <= rst;
    reset_out <= rst;
    reset_regs <= rst;
    reset_regs_cross <= rst_cross;
  end

  assign accept_enable = core_enable & tables_valid;

  afbin_ifq u_ifq (
    .clk           (clk),
    .rst           (reset_ifq),
    .scan_en       (scan_en),
    .accept_enable (accept_enable),
    .flush_request (flush_request),
    .geo_valid     (geo_valid),
    .geo_ready     (geo_ready),
    .geo_data      (geo_data),
    .probe_id      (probe_id),
    .probe_armed   (probe_armed),
    .probe_start   (probe_start),
    .prim_accepted (prim_accepted),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim          (prim),
    .prim_probe    (prim_probe)
  );

  afbin_rep u_rep (
    .clk            (clk),
    .rst            (reset_rep),
    .scan_en        (scan_en),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim           (prim),
    .prim_probe     (prim_probe),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair           (pair),
    .commit_request (commit_request),
    .table_busy     (table_busy),
    .commit_done    (commit_done),
    .active_buf     (active_buf),
    .tables_valid   (tables_valid)
  );

  // lanes, each with its bin walker
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    logic reset_lane;
    logic reset_walk;

    always_ff @(posedge clk) begin
      reset_lane <= rst;
      reset_walk <= rst;
    end

    afbin_lane u_lane (
      .clk         (clk),
      .rst         (reset_lane),
      .scan_en     (scan_en),
      .pair_valid  (pair_valid[i]),
      .pair_ready  (pair_ready[i]),
      .pair        (pair),
      .guard_x     (guard_x),
      .guard_y     (guard_y),
      .setup_valid (setup_valid[i]),
      .setup_take  (setup_take[i]),
      .setup       (setup[i]),
      .pclk        (pclk),
      .prst        (prst),
      .table_wen   (table_wen),
      .table_waddr (table_waddr),
      .table_wdata (table_wdata),
      .table_wmask (table_wmask),
      .table_busy  (table_busy[i])
    );

    afbin_walk u_walk (
      .clk       (clk),
      .rst       (reset_walk),
      .scan_en   (scan_en),
      .ready     (walk_ready[i]),
      .load      (walk_load[i]),
      .setup     (setup[i]),
      .entry     (walk_entry),
      .hit_valid (hit_valid[i]),
      .hit_ready (hit_ready[i]),
      .hit       (hit[i])
    );
  end

  afbin_adm u_adm (
    .clk            (clk),
    .rst            (reset_adm),
    .scan_en        (scan_en),
    .setup_valid    (setup_valid),
    .setup_take     (setup_take),
    .setup          (setup),
    .walk_ready     (walk_ready),
    .walk_load      (walk_load),
    .walk_entry     (walk_entry),
    .rec_we         (rec_we),
    .rec_id         (rec_write_id),
    .rec_data       (rec_write_data),
    .order_push     (order_push),
    .order_viewport (order_viewport),
    .order_lane     (order_lane),
    .marker_done    (marker_done),
    .marker_reserve (marker_reserve),
    .next_free      (next_free),
    .release_start  (release_start),
    .release_empty  (release_empty),
    .release_done   (release_done),
    .batch_reset    (batch_reset),
    .pair_admitted  (pair_admitted)
  );

  afbin_xbar u_xbar (
    .clk            (clk),
    .rst            (reset_xbar),
    .scan_en        (scan_en),
    .order_push     (order_push),
    .order_viewport (order_viewport),
    .order_lane     (order_lane),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit            (hit),
    .append_valid   (append_valid),
    .append_ready   (append_ready),
    .append         (append)
  );

  // one bin-list writer per viewport
  for (genvar v = 0; v < NUM_VIEWPORTS; v++) begin : g_vp
    logic reset_writer;

    always_ff @(posedge clk) begin
      reset_writer <= rst;
    end

    afbin_blw u_blw (
      .clk            (clk),
      .rst            (reset_writer),
      .scan_en        (scan_en),
      .append_valid   (append_valid[v]),
      .append_ready   (append_ready[v]),
      .append         (append[v]),
      .marker_done    (marker_done[v]),
      .marker_reserve (marker_reserve[v]),
      .next_free      (next_free[v]),
      .probe_append   (probe_append[v]),
      .batch_reset    (batch_reset),
      .touched        (touched[v]),
      .rel_table_read (rel_table_read[v]),
      .rel_bin        (rel_bin),
      .rel_word       (rel_word[v]),
      .rel_pool_read  (rel_pool_read[v]),
      .rel_chunk      (rel_chunk),
      .rel_chunk_data (rel_chunk_data[v])
    );
  end

  afbin_rec u_rec (
    .clk        (clk),
    .rst        (reset_rec),
    .scan_en    (scan_en),
    .we         (rec_we),
    .write_id   (rec_write_id),
    .write_data (rec_write_data),
    .re         (rec_re),
    .read_id    (rec_read_id),
    .read_data  (rec_read_data)
  );

  afbin_rel u_rel (
    .clk        (clk),
    .rst        (reset_rel),
    .scan_en    (scan_en),
    .start      (release_start),
    .empty      (release_empty),
    .done       (release_done),
    .touched    (touched),
    .table_read (rel_table_read),
    .bin        (rel_bin),
    .word       (rel_word),
    .pool_read  (rel_pool_read),
    .chunk      (rel_chunk),
    .chunk_data (rel_chunk_data),
    .rec_re     (rec_re),
    .rec_id     (rec_read_id),
    .rec_data   (rec_read_data),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat       (beat)
  );

  afbin_out u_out (
    .clk        (clk),
    .rst        (reset_out),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat       (beat),
    .rast_valid (rast_valid),
    .rast_ready (rast_ready),
    .rast_data  (rast_data),
    .beat_sent  (beat_sent)
  );

  // busy: work in flight, held for the longest gap between valid signals in the lane pipeline
  assign activity = prim_valid
                  | (|pair_valid)
                  | (|setup_valid)
                  | (|hit_valid)
                  | (|append_valid)
                  | release_active
                  | beat_valid
                  | rast_valid;

  always_ff @(posedge clk) begin
    if (reset_regs) begin
      release_active <= 1'b0;
      busy_hold <= '0;
    end else begin
      release_active <= (release_active | release_start) & ~release_done;
      if (activity) begin
        busy_hold <= $clog2(BUSY_HOLD)'(BUSY_HOLD - 1);
      end else if (busy_hold != '0) begin
        busy_hold <= busy_hold - 1'b1;
      end
    end
  end

  assign busy = activity | (busy_hold != '0);

  afbin_regs u_regs (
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
    .scan_en        (scan_en),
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
    .probe_append   (|probe_append),
    .prim_accepted  (prim_accepted),
    .pair_admitted  (pair_admitted),
    .beat_sent      (beat_sent),
    .batch_done     (release_done)
  );

  // Latency check: while nothing of another primitive is ahead and no result, hit or append waits, the
  // probed primitive's first append comes at most FIRST_APPEND_CYCLES after the later of its acceptance
  // and the cycle before its last pair's lane handshake, counted like PROBE_CYCLES. The check sets no
  // total: each own pair ahead on the lane moves the bound by 3 cycles, so a first hit behind seven
  // culled pairs passes at 46 cycles. These registers feed only the check.
  localparam int FIRST_APPEND_CYCLES = 27;

  logic       latency_running;
  logic [5:0] latency_cycles;
  logic [5:0] latency_allowance;
  logic       latency_stalled;
  logic       latency_stall_now;
  logic       latency_own_issue;

  assign latency_stall_now = (prim_valid & ~prim_probe)
                           | (prim_valid & ~(|pair_valid))
                           | ((|(pair_valid & ~pair_ready)) & ~pair.probe)
                           | (|(setup_valid & ~setup_take))
                           | (|(hit_valid & ~hit_ready))
                           | (|(append_valid & ~append_ready));
  assign latency_own_issue = (|(pair_valid & pair_ready)) & pair.probe;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_running <= 1'b0;
      latency_cycles <= '0;
      latency_allowance <= '0;
      latency_stalled <= 1'b0;
    end else if (latency_running) begin
      latency_cycles <= (latency_cycles == '1) ? latency_cycles : latency_cycles + 6'd1;
      latency_stalled <= latency_stalled | latency_stall_now;
      if (latency_own_issue)
        latency_allowance <= latency_cycles - 6'd1;
      if (|probe_append)
        latency_running <= 1'b0;
    end else if (probe_start) begin
      latency_running <= 1'b1;
      latency_cycles <= 6'd1;
      latency_allowance <= '0;
      latency_stalled <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(latency_running & (|probe_append) & ~latency_stalled & ~latency_stall_now
                & ({1'b0, latency_cycles} + 7'd1 > 7'(FIRST_APPEND_CYCLES) + {1'b0, latency_allowance})));
    end
  end

  // scan chains are stitched on the netlist
  assign scan_out = '0;

endmodule
