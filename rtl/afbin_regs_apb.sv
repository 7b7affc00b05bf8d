// APB register file
module afbin_regs_apb
  import afbin_pkg::*;
(
  input  logic        pclk,
  input  logic        prst,
  input  logic        prst_cross,
  // APB3
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // plane-table write port
  output logic        table_wen,
  output logic [5:0]  table_waddr,
  output logic [63:0] table_wdata,
  output logic [63:0] table_wmask,
  // configuration handshake, data held while conf_request differs from conf_ack
  output logic        conf_request,
  output logic        conf_enable,
  output fp32_t       conf_guard_x,
  output fp32_t       conf_guard_y,
  output logic [15:0] conf_probe_id,
  output logic        conf_probe_gen,
  input  logic        conf_ack,
  // toggles
  output logic        flush_toggle,
  output logic        commit_toggle,
  // status snapshot, held by the core while snap_request differs from snap_ack
  output logic        snap_request,
  input  logic        snap_ack,
  input  logic        snap_active_buf,
  input  logic        snap_tables_valid,
  input  logic        snap_commit_echo,
  input  logic        snap_commit_busy,
  input  logic        snap_enable,
  input  logic        snap_busy,
  input  logic        snap_probe_gen,
  input  logic        snap_probe_valid,
  input  logic [15:0] snap_probe_cycles,
  input  logic [31:0] snap_prims,
  input  logic [31:0] snap_pairs,
  input  logic [31:0] snap_beats,
  input  logic [31:0] snap_batches
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_GUARD_X = 10'h002;
  localparam logic [9:0] ADDR_GUARD_Y = 10'h003;
  localparam logic [9:0] ADDR_PROBE_ID = 10'h004;
  localparam logic [9:0] ADDR_PROBE_CYCLES = 10'h005;
  localparam logic [9:0] ADDR_PRIMS = 10'h008;
  localparam logic [9:0] ADDR_PAIRS = 10'h009;
  localparam logic [9:0] ADDR_BEATS = 10'h00A;
  localparam logic [9:0] ADDR_BATCHES = 10'h00B;
  localparam fp32_t GUARD_RESET = 32'h40800000;

  // software registers
  logic        enable;
  fp32_t       guard_x;
  fp32_t       guard_y;
  logic [15:0] probe_id;
  logic        probe_gen;

  // snapshot as seen by APB
  logic        seen_active_buf;
  logic        seen_tables_valid;
  logic        seen_commit_echo;
  logic        seen_commit_busy;
  logic        seen_enable;
  logic        seen_busy;
  logic        seen_probe_gen;
  logic        seen_probe_valid;
  logic [15:0] seen_probe_cycles;
  logic [31:0] seen_prims;
  logic [31:0] seen_pairs;
  logic [31:0] seen_beats;
  logic [31:0] seen_batches;
  logic        snap_wait;
  logic        refreshed;
  logic        index_known;

  // crossing returns
  logic        conf_ack_sync;
  logic        snap_ack_sync;
  logic        conf_idle;
  logic        snap_arrived;

  // transfer
  logic [9:0]  word;
  logic        setup;
  logic        access;
  logic        plane_sel;
  logic        commit_pending;
  logic [31:0] read_data;
  logic        status_read;
  logic        status_read_fresh;
  logic        write_refused;
  logic        table_half;
  logic [31:0] table_word;

  assign word = apb_paddr[11:2];
  assign setup = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable;
  assign plane_sel = apb_paddr[11:9] == 3'b100;
  assign commit_pending = (commit_toggle != seen_commit_echo) | seen_commit_busy;
  assign status_read = word == ADDR_STATUS;

  // read mux
  always_comb begin
    read_data = '0;
    case (word)
      ADDR_CTRL: read_data[0] = enable;
      ADDR_STATUS: read_data[5:0] = {seen_busy, seen_enable, index_known, commit_pending, seen_tables_valid, seen_active_buf};
      ADDR_GUARD_X: read_data = guard_x;
      ADDR_GUARD_Y: read_data = guard_y;
      ADDR_PROBE_ID: read_data[15:0] = probe_id;
      ADDR_PROBE_CYCLES: begin
        if (seen_probe_gen == probe_gen && seen_probe_valid) begin
          read_data = {1'b1, 15'b0, seen_probe_cycles};
        end
      end
      ADDR_PRIMS: read_data = seen_prims;
      ADDR_PAIRS: read_data = seen_pairs;
      ADDR_BEATS: read_data = seen_beats;
      ADDR_BATCHES: read_data = seen_batches;
      default: read_data = '0;
    endcase
  end

  // read data and error are decided in the setup phase, so the access phase drives flops;
  // they hold until the next setup phase, past the edge that ends the access. A transfer
  // that waits out the APB reset loads them again in each wait cycle, so the access that
  // completes in the first cycle after the reset sees the reset state.
  always_ff @(posedge pclk) begin
    if (setup | (access & prst)) begin
      apb_prdata <= apb_pwrite ? '0 : read_data;
      apb_pslverr <= apb_pwrite & plane_sel & (commit_pending | ~index_known);
      status_read_fresh <= ~apb_pwrite & status_read & refreshed;
    end else if (prst) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      status_read_fresh <= 1'b0;
    end
  end

  assign apb_pready = ~prst;
  assign write_refused = apb_pslverr;

  // software registers
  always_ff @(posedge pclk) begin
    if (prst) begin
      enable <= 1'b0;
      guard_x <= GUARD_RESET;
      guard_y <= GUARD_RESET;
      probe_id <= '0;
    end else if (access & apb_pwrite) begin
      case (word)
        ADDR_CTRL: enable <= apb_pwdata[0];
        ADDR_GUARD_X: guard_x <= apb_pwdata;
        ADDR_GUARD_Y: guard_y <= apb_pwdata;
        ADDR_PROBE_ID: probe_id <= apb_pwdata[15:0];
        default: begin
        end
      endcase
    end
  end

  // plane-table writes go to the shadow buffer of every lane
  always_ff @(posedge pclk) begin
    if (prst) begin
      table_wen <= 1'b0;
    end else begin
      table_wen <= access & apb_pwrite & plane_sel & ~write_refused;
    end
  end

  always_ff @(posedge pclk) begin
    if (access & apb_pwrite & plane_sel) begin
      table_waddr <= {~seen_active_buf, apb_paddr[7:5], apb_paddr[4:3]};
      table_half <= apb_paddr[2];
      table_word <= apb_pwdata;
    end
  end

  assign table_wdata = {table_word, table_word};
  assign table_wmask = table_half ? {32'hFFFFFFFF, 32'h0} : {32'h0, 32'hFFFFFFFF};

  // toggles and probe generation
  always_ff @(posedge pclk) begin
    if (prst_cross) begin
      flush_toggle <= 1'b0;
      commit_toggle <= 1'b0;
      probe_gen <= 1'b0;
    end else if (access & apb_pwrite) begin
      if (word == ADDR_CTRL && apb_pwdata[1]) begin
        flush_toggle <= ~flush_toggle;
      end
      if (word == ADDR_CTRL && apb_pwdata[2] && !commit_pending) begin
        commit_toggle <= ~commit_toggle;
      end
      if (word == ADDR_PROBE_ID) begin
        probe_gen <= ~probe_gen;
      end
    end
  end

  // configuration: resend whenever the core has taken the last copy
  afbin_sync u_sync_conf_ack (
    .clk (pclk),
    .rst (prst_cross),
    .d   (conf_ack),
    .q   (conf_ack_sync)
  );

  assign conf_idle = conf_ack_sync == conf_request;

  always_ff @(posedge pclk) begin
    if (prst_cross) begin
      conf_request <= 1'b0;
      conf_enable <= 1'b0;
      conf_guard_x <= GUARD_RESET;
      conf_guard_y <= GUARD_RESET;
      conf_probe_id <= '0;
      conf_probe_gen <= 1'b0;
    end else if (conf_idle) begin
      conf_request <= ~conf_request;
      conf_enable <= enable;
      conf_guard_x <= guard_x;
      conf_guard_y <= guard_y;
      conf_probe_id <= probe_id;
      conf_probe_gen <= probe_gen;
    end
  end

  // status: request a snapshot, copy it when the core echoes the request
  afbin_sync u_sync_snap_ack (
    .clk (pclk),
    .rst (prst_cross),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  assign snap_arrived = snap_wait & (snap_ack_sync == snap_request);

  always_ff @(posedge pclk) begin
    if (prst_cross) begin
      snap_request <= 1'b0;
      snap_wait <= 1'b0;
    end else if (!snap_wait) begin
      snap_request <= ~snap_request;
      snap_wait <= 1'b1;
    end else if (snap_arrived) begin
      snap_wait <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst_cross) begin
      seen_active_buf <= 1'b0;
      seen_tables_valid <= 1'b0;
      seen_commit_echo <= 1'b0;
      seen_commit_busy <= 1'b0;
      seen_enable <= 1'b0;
      seen_busy <= 1'b0;
      seen_probe_gen <= 1'b0;
      seen_probe_valid <= 1'b0;
      seen_probe_cycles <= '0;
      seen_prims <= '0;
      seen_pairs <= '0;
      seen_beats <= '0;
      seen_batches <= '0;
    end else if (snap_arrived) begin
      seen_active_buf <= snap_active_buf;
      seen_tables_valid <= snap_tables_valid;
      seen_commit_echo <= snap_commit_echo;
      seen_commit_busy <= snap_commit_busy;
      seen_enable <= snap_enable;
      seen_busy <= snap_busy;
      seen_probe_gen <= snap_probe_gen;
      seen_probe_valid <= snap_probe_valid;
      seen_probe_cycles <= snap_probe_cycles;
      seen_prims <= snap_prims;
      seen_pairs <= snap_pairs;
      seen_beats <= snap_beats;
      seen_batches <= snap_batches;
    end
  end

  // index known once STATUS was read after a refresh
  always_ff @(posedge pclk) begin
    if (prst_cross) begin
      refreshed <= 1'b0;
      index_known <= 1'b0;
    end else begin
      if (snap_arrived) begin
        refreshed <= 1'b1;
      end
      if (access & status_read_fresh) begin
        index_known <= 1'b1;
      end
    end
  end

endmodule
