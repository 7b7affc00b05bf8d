// Clip and setup lane
module afbin_lane
  import afbin_pkg::*;
(
  input  logic        clk,
  input  logic        rst,            // synchronous, active high, already pipelined for this unit
  input  logic        scan_en,
  // pair from the replicator
  input  logic        pair_valid,
  output logic        pair_ready,     // at most one pair every 3 cycles
  input  pair_t       pair,
  // global settings (quasi-static, from the configuration crossing)
  input  fp32_t       guard_x,
  input  fp32_t       guard_y,
  // result to admission and this lane's walker
  output logic        setup_valid,
  input  logic        setup_take,     // admission pops the result in this cycle
  output setup_t      setup,
  // plane-table macro write port, on pclk (from the APB block)
  input  logic        pclk,
  input  logic        prst,           // APB-domain synchronous reset
  input  logic        table_wen,
  input  logic [5:0]  table_waddr,
  input  logic [63:0] table_wdata,
  input  logic [63:0] table_wmask,
  // table reads of the old buffer still to do (commit handshake)
  output logic [1:0]  table_busy      // bit b: a pair tagged with buffer b has reads pending
);

  // Vertex stage numbers count cycles after injection: a vertex enters stage 0 in the cycle after
  // its pair is accepted and reaches stage 15 in fixed point. Vertex 0 meets A and B at the macro
  // output in stage 0; vertices 1 and 2 take them from registers. Stage 15 holds vertex 2 in
  // cycle U; the pair's result registers are written in U+1.

  // The whole pipeline holds while a finished result waits and the next pair is ready to write
  // its record. Its clock is gated by a condition from registers only, so the gate does not
  // wait for setup_take; the price is one held cycle when the result is taken in that very cycle.
  logic advance;
  logic output_valid;
  logic record_step;
  logic pipe_clk;

  assign advance = ~(output_valid & record_step);

  // the reset opens the gate, so it reaches every register behind it
  afbin_icg u_pipe_gate (
    .clk(clk),
    .enable(advance | rst),
    .scan_en(scan_en),
    .gated_clk(pipe_clk)
  );

  // pair intake, one vertex a cycle
  logic  pair_accept;
  logic  inject_valid;
  logic [1:0] inject_index;
  pair_t pair_q;

  assign pair_ready = advance & (~inject_valid | (inject_index == 2'd2));
  assign pair_accept = pair_valid & pair_ready;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      inject_valid <= 1'b0;
      inject_index <= 2'd0;
    end else if (pair_accept) begin
      inject_valid <= 1'b1;
      inject_index <= 2'd0;
    end else if (inject_valid) begin
      inject_valid <= inject_index != 2'd2;
      inject_index <= (inject_index == 2'd2) ? 2'd0 : inject_index + 2'd1;
    end
  end

  // wide registers that load in one cycle of three have gates of their own
  logic intake_clk;

  afbin_icg u_intake_gate (
    .clk(clk),
    .enable(pair_accept | rst),
    .scan_en(scan_en),
    .gated_clk(intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    pair_q <= pair;
  end

  // plane-table reads: word 0 with the handshake, words 1 and 2 in the next two cycles
  logic        read_buffer;
  logic [2:0]  read_viewport;
  logic        later_read;
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      read_buffer <= 1'b0;
      read_viewport <= 3'd0;
    end else if (pair_accept) begin
      read_buffer <= pair.table_buf;
      read_viewport <= pair.viewport;
    end
  end

  assign later_read = inject_valid & ~pair_q.null_pair & (inject_index != 2'd2);
  assign read_enable = (pair_accept & ~pair.null_pair) | (advance & later_read);
  assign read_address = pair_accept ? {pair.table_buf, pair.viewport, 2'd0}
                                    : {read_buffer, read_viewport, (inject_index == 2'd0) ? 2'd1 : 2'd2};
  assign table_busy[0] = later_read & ~read_buffer;
  assign table_busy[1] = later_read & read_buffer;

  afbin_ram_table u_table (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .pclk(pclk),
    .prst(prst),
    .write_enable(table_wen),
    .write_address(table_waddr),
    .write_data(table_wdata),
    .write_mask(table_wmask)
  );

  // plane words, each held for the three vertices of its pair
  fp32_t lens_a_q;
  fp32_t lens_b_q;
  fp32_t scale_x_q;
  fp32_t scale_y_q;
  fp32_t offset_x_q;
  fp32_t offset_y_q;
  fp32_t lens_a;
  fp32_t lens_b;
  logic  load_words;

  assign load_words = inject_valid & ~pair_q.null_pair;

  // The macro holds word 0 only in the cycle after its read, so vertex 0 takes A and B from it there.
  assign lens_a = (inject_index == 2'd0) ? read_data[31:0] : lens_a_q;
  assign lens_b = (inject_index == 2'd0) ? read_data[63:32] : lens_b_q;

  always_ff @(posedge pipe_clk) begin
    if (load_words & (inject_index == 2'd0)) begin
      lens_a_q <= read_data[31:0];
      lens_b_q <= read_data[63:32];
    end
    if (load_words & (inject_index == 2'd1)) begin
      scale_x_q <= read_data[31:0];
      scale_y_q <= read_data[63:32];
    end
    if (load_words & (inject_index == 2'd2)) begin
      offset_x_q <= read_data[31:0];
      offset_y_q <= read_data[63:32];
    end
  end

  // stage 0 inputs
  vertex_t    vertex_in;
  logic [23:0] meta_word;
  logic [8:0] meta_slice;

  assign meta_word = {pair_q.null_pair, pair_q.probe, pair_q.viewport, pair_q.flags[2:0], pair_q.id};

  always_comb begin
    case (inject_index)
      2'd0: begin
        vertex_in = pair_q.v[0];
        meta_slice = {pair_q.last, meta_word[7:0]};
      end
      2'd1: begin
        vertex_in = pair_q.v[1];
        meta_slice = {pair_q.last, meta_word[15:8]};
      end
      default: begin
        vertex_in = pair_q.v[2];
        meta_slice = {pair_q.last, meta_word[23:16]};
      end
    endcase
  end

  // vertex control: valid, vertex number, a third of the pair's fields and the last-pair mark
  logic [15:1]      valid_at;
  logic [15:1][1:0] index_at;
  logic [15:1][8:0] meta_at;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid_at <= '0;
    end else begin
      valid_at <= {valid_at[14:1], inject_valid};
    end
  end

  always_ff @(posedge pipe_clk) begin
    index_at <= {index_at[14:1], inject_index};
    meta_at <= {meta_at[14:1], meta_slice};
  end

  // guard-band factors, registered here because they come from the far end of the block
  fp32_t guard_x_q;
  fp32_t guard_y_q;

  always_ff @(posedge clk) begin
    guard_x_q <= guard_x;
    guard_y_q <= guard_y;
  end

  // carried operands
  fp32_t x_at [1:8];
  fp32_t y_at [1:8];
  fp32_t z_at [1:15];
  fp32_t w_at [1:2];
  fp32_t by_at [3:4];
  fp32_t xs_at [5:12];
  fp32_t ys_at [5:12];
  fp32_t ox_at [4:12];
  fp32_t oy_at [4:12];
  fp32_t wp_at [7:15];
  logic [5:0] codes_at [7:15];
  logic  guard_at [9:15];
  fp32_t xh_at [15:15];
  fp32_t yh_at [15:15];
  fp32_t zs_at [13:15];

  // unit results, named by the stage that reads them
  fp32_t ax_2;
  fp32_t by_2;
  fp32_t xs_4;
  fp32_t ys_4;
  fp32_t t_4;
  fp32_t wp_6;
  fp32_t gx_8;
  fp32_t gy_8;
  fp32_t r_10;
  fp32_t xr_12;
  fp32_t yr_12;
  fp32_t zs_12;
  fp32_t ox_12;
  fp32_t oy_12;
  fp32_t xf_14;
  fp32_t yf_14;
  fp32_t xh_14;
  fp32_t yh_14;
  fix_t  x_15;
  fix_t  y_15;

  // outcodes in stage 6: L R D U N F in bits 0 to 5
  logic [5:0] codes;
  logic       left_less;
  logic       right_greater;
  logic       down_less;
  logic       up_greater;
  logic       z_less;
  logic       z_greater;
  logic       z_equal;
  logic       w_less;
  logic       w_greater;
  logic       w_equal;
  logic       far_greater;
  logic       unused_compare;

  afbin_fp_cmp u_left (.a(x_at[6]), .b({~wp_6[31], wp_6[30:0]}), .less(left_less), .greater(), .equal());
  afbin_fp_cmp u_right (.a(x_at[6]), .b(wp_6), .less(), .greater(right_greater), .equal());
  afbin_fp_cmp u_down (.a(y_at[6]), .b({~wp_6[31], wp_6[30:0]}), .less(down_less), .greater(), .equal());
  afbin_fp_cmp u_up (.a(y_at[6]), .b(wp_6), .less(), .greater(up_greater), .equal());
  afbin_fp_cmp u_near_z (.a(z_at[6]), .b(32'd0), .less(z_less), .greater(z_greater), .equal(z_equal));
  afbin_fp_cmp u_near_w (.a(wp_6), .b(32'd0), .less(w_less), .greater(w_greater), .equal(w_equal));
  afbin_fp_cmp u_far (.a(z_at[6]), .b(wp_6), .less(), .greater(far_greater), .equal());

  assign codes = {far_greater, ~((z_greater | z_equal) & w_greater), up_greater, down_less, right_greater, left_less};
  assign unused_compare = z_less | w_less | w_equal;

  // guard band in stage 8
  logic guard;
  logic guard_x_greater;
  logic guard_y_greater;

  afbin_fp_cmp u_guard_x (.a({1'b0, x_at[8][30:0]}), .b(gx_8), .less(), .greater(guard_x_greater), .equal());
  afbin_fp_cmp u_guard_y (.a({1'b0, y_at[8][30:0]}), .b(gy_8), .less(), .greater(guard_y_greater), .equal());

  assign guard = guard_x_greater | guard_y_greater;

  // lens w' = (w + A x) + B y
  afbin_fp_mul u_ax (.clk(pipe_clk), .a(lens_a), .b(vertex_in.x), .product(ax_2));
  afbin_fp_mul u_by (.clk(pipe_clk), .a(lens_b), .b(vertex_in.y), .product(by_2));
  afbin_fp_add u_t (.clk(pipe_clk), .a(w_at[2]), .b(ax_2), .total(t_4));
  afbin_fp_add u_wp (.clk(pipe_clk), .a(t_4), .b(by_at[4]), .total(wp_6));

  // viewport scale before the reciprocal
  afbin_fp_mul u_xs (.clk(pipe_clk), .a(scale_x_q), .b(x_at[2]), .product(xs_4));
  afbin_fp_mul u_ys (.clk(pipe_clk), .a(scale_y_q), .b(y_at[2]), .product(ys_4));

  // guard-band limits
  afbin_fp_mul u_gx (.clk(pipe_clk), .a(guard_x_q), .b(wp_6), .product(gx_8));
  afbin_fp_mul u_gy (.clk(pipe_clk), .a(guard_y_q), .b(wp_6), .product(gy_8));

  // reciprocal
  afbin_fp_rcp u_r (.clk(pipe_clk), .a(wp_6), .reciprocal(r_10));

  // projection; r is the multiplier operand, whose bits reach fewer cells than a multiplicand's
  afbin_fp_mul u_xr (.clk(pipe_clk), .a(xs_at[10]), .b(r_10), .product(xr_12));
  afbin_fp_mul u_yr (.clk(pipe_clk), .a(ys_at[10]), .b(r_10), .product(yr_12));
  afbin_fp_mul u_zr (.clk(pipe_clk), .a(z_at[10]), .b(r_10), .product(zs_12));
  afbin_fp_add u_xf (.clk(pipe_clk), .a(xr_12), .b(ox_at[12]), .total(xf_14));
  afbin_fp_add u_yf (.clk(pipe_clk), .a(yr_12), .b(oy_at[12]), .total(yf_14));
  afbin_fp_fix u_x (.clk(pipe_clk), .a(xf_14), .fixed(x_15));
  afbin_fp_fix u_y (.clk(pipe_clk), .a(yf_14), .fixed(y_15));

  // homogeneous Xh, Yh, late so that fewer results are carried
  afbin_fp_mul u_ox (.clk(pipe_clk), .a(ox_at[10]), .b(wp_at[10]), .product(ox_12));
  afbin_fp_mul u_oy (.clk(pipe_clk), .a(oy_at[10]), .b(wp_at[10]), .product(oy_12));
  afbin_fp_add u_xh (.clk(pipe_clk), .a(xs_at[12]), .b(ox_12), .total(xh_14));
  afbin_fp_add u_yh (.clk(pipe_clk), .a(ys_at[12]), .b(oy_12), .total(yh_14));

  // carry registers
  always_ff @(posedge pipe_clk) begin
    x_at[1] <= vertex_in.x;
    y_at[1] <= vertex_in.y;
    z_at[1] <= vertex_in.z;
    w_at[1] <= vertex_in.w;
    for (int stage = 2; stage <= 8; stage++) begin
      x_at[stage] <= x_at[stage-1];
      y_at[stage] <= y_at[stage-1];
    end
    for (int stage = 2; stage <= 15; stage++) begin
      z_at[stage] <= z_at[stage-1];
    end
    w_at[2] <= w_at[1];
    by_at[3] <= by_2;
    by_at[4] <= by_at[3];
    xs_at[5] <= xs_4;
    ys_at[5] <= ys_4;
    for (int stage = 6; stage <= 12; stage++) begin
      xs_at[stage] <= xs_at[stage-1];
      ys_at[stage] <= ys_at[stage-1];
    end
    ox_at[4] <= offset_x_q;
    oy_at[4] <= offset_y_q;
    for (int stage = 5; stage <= 12; stage++) begin
      ox_at[stage] <= ox_at[stage-1];
      oy_at[stage] <= oy_at[stage-1];
    end
    wp_at[7] <= wp_6;
    codes_at[7] <= codes;
    for (int stage = 8; stage <= 15; stage++) begin
      wp_at[stage] <= wp_at[stage-1];
      codes_at[stage] <= codes_at[stage-1];
    end
    guard_at[9] <= guard;
    for (int stage = 10; stage <= 15; stage++) begin
      guard_at[stage] <= guard_at[stage-1];
    end
    xh_at[15] <= xh_14;
    yh_at[15] <= yh_14;
    zs_at[13] <= zs_12;
    for (int stage = 14; stage <= 15; stage++) begin
      zs_at[stage] <= zs_at[stage-1];
    end
  end

  // collect the three vertices of a pair
  typedef struct packed {
    fix_t       x;
    fix_t       y;
    fp32_t      zs;
    fp32_t      xh;
    fp32_t      yh;
    fp32_t      z;
    fp32_t      wp;
    logic [5:0] codes;
    logic       guard;
    logic [8:0] meta;
  } collected_t;

  collected_t arriving;
  collected_t collected [3];

  assign arriving = '{x: x_15, y: y_15, zs: zs_at[15], xh: xh_at[15], yh: yh_at[15], z: z_at[15],
                      wp: wp_at[15], codes: codes_at[15], guard: guard_at[15], meta: meta_at[15]};

  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_collect
    logic collect_clk;

    afbin_icg u_collect_gate (
      .clk(clk),
      .enable((advance & valid_at[15] & (index_at[15] == 2'(vertex))) | rst),
      .scan_en(scan_en),
      .gated_clk(collect_clk)
    );

    collected_t held;

    always_ff @(posedge collect_clk) begin
      held <= arriving;
    end

    assign collected[vertex] = held;
  end

  // Edge cross products c'(i, j) = Xj Yi - Xi Yj. The shared unit takes c'(0,1) in U-1 and
  // A' = (X1 - X0) Y2 - X2 (Y1 - Y0) in U. Two more units take c'(1,2) and c'(0,2) in U. In U+1 the
  // area A' - c'(0,1), both orientations of the edge constants, the box and the verdict are formed,
  // and the facing only chooses before the result registers.
  logic               product_first;
  logic               product_second;
  logic signed [24:0] hold_x_q;
  logic signed [24:0] hold_y_q;
  logic signed [24:0] edge_xi;
  logic signed [24:0] edge_yi;
  logic signed [24:0] edge_xj;
  logic signed [24:0] edge_yj;
  logic [5:0][50:0]   edge_terms;
  logic [5:0][50:0]   second_terms;
  logic [5:0][50:0]   third_terms;
  logic [50:0]        cross_now;
  logic [50:0]        cross_first_q;

  // The operand choice is registered one cycle early, so it drives the multipliers from flops.
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      product_first <= 1'b0;
      product_second <= 1'b0;
    end else begin
      product_first <= valid_at[14] & (index_at[14] == 2'd1);
      product_second <= valid_at[14] & (index_at[14] == 2'd2);
    end
  end

  // The differences of A' are vertex 1 minus vertex 0, held from U-1. The newest vertex, fresh from
  // the fixed-point register, is always the sliced operand (yi, yj), so it loads only the multiplier
  // encoders: c'(0,1) = Y0 X1 - X0 Y1 and A' = (X1 - X0) Y2 - (Y1 - Y0) X2.
  always_ff @(posedge pipe_clk) begin
    if (product_first) begin
      hold_x_q <= 25'(x_15) - 25'(collected[0].x);
      hold_y_q <= 25'(y_15) - 25'(collected[0].y);
    end
  end

  assign edge_xi = product_second ? hold_y_q : 25'(collected[0].x);
  assign edge_yi = product_second ? 25'(y_15) : 25'(x_15);
  assign edge_xj = product_second ? hold_x_q : 25'(collected[0].y);
  assign edge_yj = product_second ? 25'(x_15) : 25'(y_15);

  afbin_edge_product u_edge_product (
    .clk(pipe_clk),
    .xi(edge_xi),
    .yi(edge_yi),
    .xj(edge_xj),
    .yj(edge_yj),
    .terms(edge_terms)
  );

  // c'(1,2) = Y1 X2 - X1 Y2
  afbin_edge_product u_second_product (
    .clk(pipe_clk),
    .xi(25'(collected[1].x)),
    .yi(25'(x_15)),
    .xj(25'(collected[1].y)),
    .yj(25'(y_15)),
    .terms(second_terms)
  );

  // c'(0,2) = Y0 X2 - X0 Y2
  afbin_edge_product u_third_product (
    .clk(pipe_clk),
    .xi(25'(collected[0].x)),
    .yi(25'(x_15)),
    .xj(25'(collected[0].y)),
    .yj(25'(y_15)),
    .terms(third_terms)
  );

  // c'(0,1) in U, where the three complemented terms each lack a one
  assign cross_now = edge_terms[0] + edge_terms[1] + edge_terms[2] + edge_terms[3] + edge_terms[4] + edge_terms[5]
                   + 51'd3;

  always_ff @(posedge pipe_clk) begin
    if (product_second) begin
      cross_first_q <= cross_now;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      record_step <= 1'b0;
    end else begin
      record_step <= product_second;
    end
  end

  // record step: pair fields
  logic [23:0] pair_meta;
  logic        pair_null;
  logic        pair_last;
  logic [2:0]  pair_flags;
  logic [15:0] pair_id;

  assign pair_meta = {collected[2].meta[7:0], collected[1].meta[7:0], collected[0].meta[7:0]};
  assign pair_null = pair_meta[23];
  assign pair_last = collected[2].meta[8];
  assign pair_flags = pair_meta[18:16];
  assign pair_id = pair_meta[15:0];

  // trivial reject and extended pairs
  logic reject;
  logic near_or_guard;
  logic extended;

  assign reject = (collected[0].codes & collected[1].codes & collected[2].codes) != 6'd0;
  assign near_or_guard = collected[0].codes[4] | collected[1].codes[4] | collected[2].codes[4]
                       | collected[0].guard | collected[1].guard | collected[2].guard;
  assign extended = ~pair_null & ~reject & near_or_guard;

  // pixel box
  // Every vertex is tested on its own, so no test waits for a minimum or a maximum.
  logic [2:0] x_negative;
  logic [2:0] x_beyond;
  logic [2:0] y_negative;
  logic [2:0] y_beyond;
  logic       outside;

  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_box_test
    assign x_negative[vertex] = collected[vertex].x[23];
    assign x_beyond[vertex] = collected[vertex].x >= fix_t'(24'sh04_0000);
    assign y_negative[vertex] = collected[vertex].y[23];
    assign y_beyond[vertex] = collected[vertex].y >= fix_t'(24'sh04_0000);
  end

  assign outside = (&x_negative) | (&x_beyond) | (&y_negative) | (&y_beyond);

  // bin box
  function automatic logic [3:0] clamp_bin(fix_t value);
    logic signed [9:0] coarse;
    coarse = value[23:14];
    if (coarse < 10'sd0) begin
      return 4'd0;
    end
    if (coarse > 10'sd15) begin
      return 4'd15;
    end
    return coarse[3:0];
  endfunction

  // Clamping keeps the order, so the clamped bins of all vertices are formed beside the
  // comparisons and the least or greatest is chosen after them.
  function automatic logic [3:0] least_bin(fix_t value0, fix_t value1, fix_t value2);
    logic one_below_zero;
    logic two_below_zero;
    logic two_below_one;
    one_below_zero = value1 < value0;
    two_below_zero = value2 < value0;
    two_below_one = value2 < value1;
    if (two_below_zero & two_below_one) begin
      return clamp_bin(value2);
    end
    if (one_below_zero) begin
      return clamp_bin(value1);
    end
    return clamp_bin(value0);
  endfunction

  function automatic logic [3:0] greatest_bin(fix_t value0, fix_t value1, fix_t value2);
    logic one_above_zero;
    logic two_above_zero;
    logic two_above_one;
    one_above_zero = value1 > value0;
    two_above_zero = value2 > value0;
    two_above_one = value2 > value1;
    if (two_above_zero & two_above_one) begin
      return clamp_bin(value2);
    end
    if (one_above_zero) begin
      return clamp_bin(value1);
    end
    return clamp_bin(value0);
  endfunction

  logic [3:0] bin_x_low;
  logic [3:0] bin_x_high;
  logic [3:0] bin_y_low;
  logic [3:0] bin_y_high;

  assign bin_x_low = least_bin(collected[0].x, collected[1].x, collected[2].x);
  assign bin_x_high = greatest_bin(collected[0].x, collected[1].x, collected[2].x);
  assign bin_y_low = least_bin(collected[0].y, collected[1].y, collected[2].y);
  assign bin_y_high = greatest_bin(collected[0].y, collected[1].y, collected[2].y);

  // records
  logic [511:0] ordinary_record;
  logic [511:0] extended_record;

  assign ordinary_record = {256'd0, pair_id, collected[2].zs, collected[1].zs, collected[0].zs,
                            collected[2].y, collected[2].x, collected[1].y, collected[1].x,
                            collected[0].y, collected[0].x};
  assign extended_record = {104'd0, 5'd0, pair_flags, pair_id,
                            collected[2].wp, collected[2].z, collected[2].yh, collected[2].xh,
                            collected[1].wp, collected[1].z, collected[1].yh, collected[1].xh,
                            collected[0].wp, collected[0].z, collected[0].yh, collected[0].xh};

  // area in U+1
  // The rows of A' - c'(0,1) are compressed to two, S and C, in the RTL, so that the zero test needs
  // no carries: S + C = 0 exactly when S ^ C = (S | C) << 1. Only the sign waits for the carry chain.
  // Minus c'(0,1) is its complement plus one, and the complemented terms add three more.
  function automatic logic [1:0][50:0] compress(logic [50:0] first, logic [50:0] second, logic [50:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  logic [1:0][50:0] area_level1 [2];
  logic [1:0][50:0] area_level2 [2];
  logic [1:0][50:0] area_level3;
  logic [1:0][50:0] area_rows;
  logic [50:0]      area;
  logic             zero_area;
  logic             area_negative;

  assign area_level1[0] = compress(edge_terms[0], edge_terms[1], edge_terms[2]);
  assign area_level1[1] = compress(edge_terms[3], edge_terms[4], edge_terms[5]);
  assign area_level2[0] = compress(area_level1[0][0], area_level1[0][1], area_level1[1][0]);
  assign area_level2[1] = compress(area_level1[1][1], ~cross_first_q, 51'd4);
  assign area_level3 = compress(area_level2[0][0], area_level2[0][1], area_level2[1][0]);
  assign area_rows = compress(area_level3[0], area_level3[1], area_level2[1][1]);
  assign area = area_rows[0] + area_rows[1];
  assign zero_area = (area_rows[0] ^ area_rows[1]) == ((area_rows[0] | area_rows[1]) << 1);
  assign area_negative = area[50];

  // verdict
  // An ordinary pair keeps its edges front-facing when the area is positive and front-facing pairs
  // are not culled, and back-facing when it is negative and back-facing pairs are not culled. The
  // conditions before the area are formed beside it, so the area's sign and zero test meet only two
  // gates before the edge multiplexers.
  logic ordinary_live;
  logic keep_front;
  logic keep_back;
  logic verdict_null;

  assign ordinary_live = ~pair_null & ~reject & ~near_or_guard & ~outside;
  assign keep_front = ordinary_live & ~pair_flags[FLAG_CULL_FRONT] & ~area_negative & ~zero_area;
  assign keep_back = ordinary_live & ~pair_flags[FLAG_CULL_BACK] & area_negative;
  assign verdict_null = ~extended & ~keep_front & ~keep_back;

  // Edge constants for both facings, chosen by the facing last. Front-facing (s = +1):
  // -c'(0,1), -c'(1,2) and c'(0,2). Back-facing: c'(0,1), c'(1,2) and -c'(0,2). Each is one sum of a
  // unit's terms, and a negation adds the complements of all six terms.
  logic [50:0] second_front;
  logic [50:0] second_back;
  logic [50:0] third_front;
  logic [50:0] third_back;
  logic [2:0][50:0] front_c;
  logic [2:0][50:0] back_c;

  assign second_front = ~second_terms[0] + ~second_terms[1] + ~second_terms[2] + ~second_terms[3] + ~second_terms[4]
                      + ~second_terms[5] + 51'd3;
  assign second_back = second_terms[0] + second_terms[1] + second_terms[2] + second_terms[3] + second_terms[4]
                     + second_terms[5] + 51'd3;
  assign third_front = third_terms[0] + third_terms[1] + third_terms[2] + third_terms[3] + third_terms[4]
                     + third_terms[5] + 51'd3;
  assign third_back = ~third_terms[0] + ~third_terms[1] + ~third_terms[2] + ~third_terms[3] + ~third_terms[4]
                    + ~third_terms[5] + 51'd3;

  assign front_c[0] = ~cross_first_q + 51'd1;
  assign front_c[1] = second_front;
  assign front_c[2] = third_front;
  assign back_c[0] = cross_first_q;
  assign back_c[1] = second_back;
  assign back_c[2] = third_back;

  // edges oriented so that the inside is >= 0
  logic signed [2:0][24:0]  edge_a;
  logic signed [2:0][24:0]  edge_b;
  logic signed [2:0][50:0]  edge_c;

  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_edge
    localparam int From = edge_index;
    localparam int To = (edge_index + 1) % 3;

    logic signed [24:0] rise;
    logic signed [24:0] fall;
    logic signed [24:0] run;
    logic signed [24:0] run_back;

    // Both orientations are subtracted beside the area, so the facing only chooses. Synthesis would
    // share x - y with y - x and put the choice before the carries; the reversed difference is
    // written as ~(x + ~y) = y - x.
    assign rise = 25'(collected[From].y) - 25'(collected[To].y);
    assign fall = ~(25'(collected[From].y) + ~25'(collected[To].y));
    assign run = 25'(collected[To].x) - 25'(collected[From].x);
    assign run_back = ~(25'(collected[To].x) + ~25'(collected[From].x));

    assign edge_a[edge_index] = ({25{keep_front}} & rise) | ({25{keep_back}} & fall);
    assign edge_b[edge_index] = ({25{keep_front}} & run) | ({25{keep_back}} & run_back);
    assign edge_c[edge_index] = ({51{keep_front}} & front_c[edge_index]) | ({51{keep_back}} & back_c[edge_index]);
  end

  // box and reserve
  logic [3:0] box_x0;
  logic [3:0] box_x1;
  logic [3:0] box_y0;
  logic [3:0] box_y1;
  logic [4:0] bins_x;
  logic [4:0] bins_y;
  logic [8:0] reserve;

  assign box_x0 = extended ? 4'd0 : bin_x_low;
  assign box_x1 = extended ? 4'd15 : bin_x_high;
  assign box_y0 = extended ? 4'd0 : bin_y_low;
  assign box_y1 = extended ? 4'd15 : bin_y_high;
  // The reserve does not wait for the extended flag, which drives the whole record multiplexer: a
  // pair that is not null is extended exactly when a vertex is near or outside the guard band.
  assign bins_x = {1'b0, bin_x_high} - {1'b0, bin_x_low} + 5'd1;
  assign bins_y = {1'b0, bin_y_high} - {1'b0, bin_y_low} + 5'd1;
  assign reserve = verdict_null ? 9'd0 : near_or_guard ? 9'd256 : 9'(bins_x * bins_y);

  // result registers, all loaded in U+1
  logic [511:0]            record_q;
  logic                    extended_q;
  logic                    probe_q;
  logic [2:0]              viewport_q;
  logic                    eob_q;
  logic [3:0]              bx0_q;
  logic [3:0]              bx1_q;
  logic [3:0]              by0_q;
  logic [3:0]              by1_q;
  logic                    null_q;
  logic signed [2:0][24:0] edge_a_q;
  logic signed [2:0][24:0] edge_b_q;
  logic signed [2:0][50:0] edge_c_q;
  logic [8:0]              reserve_q;

  logic record_clk;

  afbin_icg u_record_gate (
    .clk(clk),
    .enable((advance & record_step) | rst),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_q <= extended ? extended_record : ordinary_record;
    extended_q <= extended;
    probe_q <= pair_meta[22];
    viewport_q <= pair_meta[21:19];
    eob_q <= pair_flags[FLAG_EOB] & pair_last;
    bx0_q <= box_x0;
    bx1_q <= box_x1;
    by0_q <= box_y0;
    by1_q <= box_y1;
    null_q <= verdict_null;
    edge_a_q <= edge_a;
    edge_b_q <= edge_b;
    edge_c_q <= edge_c;
    reserve_q <= reserve;
  end

  // output handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= (output_valid & ~setup_take) | (advance & record_step);
    end
  end

  assign setup_valid = output_valid;
  assign setup = '{null_pair: null_q, probe: probe_q, extended: extended_q, eob: eob_q, viewport: viewport_q,
                   bx0: bx0_q, bx1: bx1_q, by0: by0_q, by1: by1_q, edge_a: edge_a_q, edge_b: edge_b_q,
                   edge_c: edge_c_q, reserve: reserve_q, record: record_q};

  // Latency check: while the pipeline does not hold, a pair's result is offered exactly RESULT_CYCLES
  // after its acceptance, the lane's line of the latency budget. These registers feed only the check.
  localparam int RESULT_CYCLES = 20;

  logic [RESULT_CYCLES:1] accepted_ago;
  logic [4:0]             steady_cycles;
  logic                   result_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_ago <= '0;
      steady_cycles <= '0;
      result_new <= 1'b0;
    end else begin
      accepted_ago <= {accepted_ago[RESULT_CYCLES-1:1], pair_accept};
      steady_cycles <= ~advance ? 5'd0 : (steady_cycles == 5'(RESULT_CYCLES)) ? steady_cycles : steady_cycles + 5'd1;
      result_new <= record_step & advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!((steady_cycles == 5'(RESULT_CYCLES)) & (accepted_ago[RESULT_CYCLES] != result_new)));
    end
  end

endmodule
