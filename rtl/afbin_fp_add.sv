// FP32 adder, two stages
module afbin_fp_add
  import afbin_pkg::*;
(
  input  logic  clk,
  input  fp32_t a,
  input  fp32_t b,
  output fp32_t total
);

  function automatic logic [4:0] leading_zeros(logic [27:0] value);
    logic [4:0] count;
    count = 5'd27;
    for (int position = 0; position <= 27; position++) begin
      if (value[position]) begin
        count = 5'(27 - position);
      end
    end
    return count;
  endfunction

  // operand classes, denormals as zero
  logic zero_a;
  logic zero_b;
  logic top_a;
  logic top_b;
  logic nan_a;
  logic nan_b;
  logic infinite_a;
  logic infinite_b;

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign top_a = a[30:23] == 8'hFF;
  assign top_b = b[30:23] == 8'hFF;
  assign nan_a = top_a & (a[22:0] != 23'd0);
  assign nan_b = top_b & (b[22:0] != 23'd0);
  assign infinite_a = top_a & (a[22:0] == 23'd0);
  assign infinite_b = top_b & (b[22:0] == 23'd0);

  // Order by the raw magnitude, where a denormal still counts as larger than zero. Each operand
  // is aligned to the other beside the compare, which then only picks the results.
  logic       a_larger;
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;

  assign a_larger = a[30:0] >= b[30:0];
  assign difference_ab = a[30:23] - b[30:23];
  assign difference_ba = b[30:23] - a[30:23];

  // mantissas, zero for zeros and denormals
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;

  assign mantissa_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign mantissa_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

  // b aligned to a and a aligned to b, keeping guard, round and sticky bits
  function automatic logic [26:0] align(logic [23:0] mantissa, logic [7:0] distance);
    logic [4:0]  shift;
    logic [25:0] shifted;
    logic [23:0] lost_mask;
    shift = (distance > 8'd26) ? 5'd26 : distance[4:0];
    shifted = {mantissa, 2'b00} >> shift;
    lost_mask = (shift > 5'd2) ? ~(24'hFF_FFFF << (shift - 5'd2)) : 24'd0;
    return {shifted, (mantissa & lost_mask) != 24'd0};
  endfunction

  logic [26:0] b_aligned;
  logic [26:0] a_aligned;

  assign b_aligned = align(mantissa_b, difference_ab);
  assign a_aligned = align(mantissa_a, difference_ba);

  // larger operand and the aligned smaller one
  logic        sign_large;
  logic [7:0]  exponent_large;
  logic [23:0] mantissa_large;
  logic [26:0] small_aligned;

  assign sign_large = a_larger ? a[31] : b[31];
  assign exponent_large = a_larger ? a[30:23] : b[30:23];
  assign mantissa_large = a_larger ? mantissa_a : mantissa_b;
  assign small_aligned = a_larger ? b_aligned : a_aligned;

  // add or subtract magnitudes
  logic        subtract;
  logic [27:0] sum_value;

  assign subtract = a[31] ^ b[31];
  assign sum_value = {1'b0, mantissa_large, 3'b000} + ({1'b0, small_aligned} ^ {28{subtract}}) + 28'(subtract);

  // first stage register
  logic        sign_q;
  logic [7:0]  exponent_q;
  logic [27:0] sum_q;
  logic        nan_q;
  logic        infinite_q;
  logic        both_zero_q;
  logic        special_sign_q;

  always_ff @(posedge clk) begin
    sign_q <= sign_large;
    exponent_q <= exponent_large;
    sum_q <= sum_value;
    nan_q <= nan_a | nan_b | (infinite_a & infinite_b & subtract);
    infinite_q <= infinite_a | infinite_b;
    both_zero_q <= zero_a & zero_b;
    special_sign_q <= (infinite_a | infinite_b) ? (infinite_a ? a[31] : b[31]) : (a[31] & b[31]);
  end

  // normalise to bit 27
  logic [4:0]  shift_left;
  logic [27:0] normalized;
  logic [23:0] kept;
  logic        guard;
  logic        rest;

  assign shift_left = leading_zeros(sum_q);
  assign normalized = sum_q << shift_left;
  assign kept = normalized[27:4];
  assign guard = normalized[3];
  assign rest = normalized[2:0] != 3'd0;

  // round to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic [22:0] fraction;

  assign round_up = guard & (rest | kept[0]);
  assign rounded = {1'b0, kept} + 25'(round_up);
  assign fraction = rounded[24] ? 23'd0 : rounded[22:0];

  // exponent after rounding
  logic signed [9:0] exponent;
  logic              overflow;
  logic              underflow;

  assign exponent = $signed({2'b00, exponent_q}) + 10'sd1 - $signed({5'd0, shift_left}) + $signed({9'd0, rounded[24]});
  assign overflow = exponent > 10'sd254;
  assign underflow = exponent < 10'sd1;

  // pack
  fp32_t packed_result;

  always_comb begin
    if (nan_q) begin
      packed_result = 32'h7FC0_0000;
    end else if (infinite_q) begin
      packed_result = {special_sign_q, 8'hFF, 23'd0};
    end else if (both_zero_q) begin
      packed_result = {special_sign_q, 31'd0};
    end else if (sum_q == 28'd0) begin
      packed_result = 32'd0;
    end else if (overflow) begin
      packed_result = {sign_q, 8'hFF, 23'd0};
    end else if (underflow) begin
      packed_result = {sign_q, 31'd0};
    end else begin
      packed_result = {sign_q, exponent[7:0], fraction};
    end
  end

  always_ff @(posedge clk) begin
    total <= packed_result;
  end

endmodule
