// APB registers and clock crossings
module afbin_regs
  import afbin_pkg::*;
(
  // APB side
  input  logic        pclk,
  input  logic        prst,            // pclk-domain synchronous reset
  input  logic        prst_cross,      // either reset, in pclk
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        table_wen,
  output logic [5:0]  table_waddr,
  output logic [63:0] table_wdata,
  output logic [63:0] table_wmask,
  // core side
  input  logic        clk,
  input  logic        rst,             // core synchronous reset
  input  logic        rst_cross,       // either reset, in clk
  input  logic        scan_en,
  output logic        core_enable,
  output fp32_t       guard_x,
  output fp32_t       guard_y,
  output logic [15:0] probe_id,
  output logic        probe_armed,     // armed by a PROBE_ID write until the first match
  output logic        flush_request,   // pulse
  output logic        commit_request,  // pulse
  input  logic        commit_done,     // pulse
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

  // APB to core
  logic        conf_request;
  logic        conf_enable;
  fp32_t       conf_guard_x;
  fp32_t       conf_guard_y;
  logic [15:0] conf_probe_id;
  logic        conf_probe_gen;
  logic        conf_ack;
  logic        flush_toggle;
  logic        commit_toggle;

  // core to APB
  logic        snap_request;
  logic        snap_ack;
  logic        snap_active_buf;
  logic        snap_tables_valid;
  logic        snap_commit_echo;
  logic        snap_commit_busy;
  logic        snap_enable;
  logic        snap_busy;
  logic        snap_probe_gen;
  logic        snap_probe_valid;
  logic [15:0] snap_probe_cycles;
  logic [31:0] snap_prims;
  logic [31:0] snap_pairs;
  logic [31:0] snap_beats;
  logic [31:0] snap_batches;

  afbin_regs_apb u_apb (
    .pclk              (pclk),
    .prst              (prst),
    .prst_cross        (prst_cross),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .table_wen         (table_wen),
    .table_waddr       (table_waddr),
    .table_wdata       (table_wdata),
    .table_wmask       (table_wmask),
    .conf_request      (conf_request),
    .conf_enable       (conf_enable),
    .conf_guard_x      (conf_guard_x),
    .conf_guard_y      (conf_guard_y),
    .conf_probe_id     (conf_probe_id),
    .conf_probe_gen    (conf_probe_gen),
    .conf_ack          (conf_ack),
    .flush_toggle      (flush_toggle),
    .commit_toggle     (commit_toggle),
    .snap_request      (snap_request),
    .snap_ack          (snap_ack),
    .snap_active_buf   (snap_active_buf),
    .snap_tables_valid (snap_tables_valid),
    .snap_commit_echo  (snap_commit_echo),
    .snap_commit_busy  (snap_commit_busy),
    .snap_enable       (snap_enable),
    .snap_busy         (snap_busy),
    .snap_probe_gen    (snap_probe_gen),
    .snap_probe_valid  (snap_probe_valid),
    .snap_probe_cycles (snap_probe_cycles),
    .snap_prims        (snap_prims),
    .snap_pairs        (snap_pairs),
    .snap_beats        (snap_beats),
    .snap_batches      (snap_batches)
  );

  afbin_regs_core u_core (
    .clk               (clk),
    .rst               (rst),
    .rst_cross         (rst_cross),
    .conf_request      (conf_request),
    .conf_enable       (conf_enable),
    .conf_guard_x      (conf_guard_x),
    .conf_guard_y      (conf_guard_y),
    .conf_probe_id     (conf_probe_id),
    .conf_probe_gen    (conf_probe_gen),
    .conf_ack          (conf_ack),
    .flush_toggle      (flush_toggle),
    .commit_toggle     (commit_toggle),
    .snap_request      (snap_request),
    .snap_ack          (snap_ack),
    .snap_active_buf   (snap_active_buf),
    .snap_tables_valid (snap_tables_valid),
    .snap_commit_echo  (snap_commit_echo),
    .snap_commit_busy  (snap_commit_busy),
    .snap_enable       (snap_enable),
    .snap_busy         (snap_busy),
    .snap_probe_gen    (snap_probe_gen),
    .snap_probe_valid  (snap_probe_valid),
    .snap_probe_cycles (snap_probe_cycles),
    .snap_prims        (snap_prims),
    .snap_pairs        (snap_pairs),
    .snap_beats        (snap_beats),
    .snap_batches      (snap_batches),
    .core_enable       (core_enable),
    .guard_x           (guard_x),
    .guard_y           (guard_y),
    .probe_id          (probe_id),
    .probe_armed       (probe_armed),
    .flush_request     (flush_request),
    .commit_request    (commit_request),
    .commit_done       (commit_done),
    .active_buf        (active_buf),
    .tables_valid      (tables_valid),
    .busy              (busy),
    .probe_start       (probe_start),
    .probe_append      (probe_append),
    .prim_accepted     (prim_accepted),
    .pair_admitted     (pair_admitted),
    .beat_sent         (beat_sent),
    .batch_done        (batch_done)
  );

endmodule
