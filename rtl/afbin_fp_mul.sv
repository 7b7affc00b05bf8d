// FP32 multiplier, two stages
module afbin_fp_mul
  import afbin_pkg::*;
(
  input  logic  clk,
  input  fp32_t a,
  input  fp32_t b,
  output fp32_t product
);

  function automatic logic [4:0] trailing_zeros(logic [23:0] value);
    logic [4:0] count;
    count = 5'd23;
    for (int position = 22; position >= 0; position--) begin
      if (value[position]) begin
        count = 5'(position);
      end
    end
    return count;
  endfunction

  // operand fields
  logic       sign_a;
  logic       sign_b;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign mantissa_a = {1'b1, a[22:0]};
  assign mantissa_b = {1'b1, b[22:0]};

  // operand classes, denormals as zero
  logic zero_a;
  logic zero_b;
  logic top_a;
  logic top_b;
  logic nan_a;
  logic nan_b;
  logic infinite_a;
  logic infinite_b;

  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign top_a = exponent_a == 8'hFF;
  assign top_b = exponent_b == 8'hFF;
  assign nan_a = top_a & (a[22:0] != 23'd0);
  assign nan_b = top_b & (b[22:0] != 23'd0);
  assign infinite_a = top_a & (a[22:0] == 23'd0);
  assign infinite_b = top_b & (b[22:0] == 23'd0);

  // special results
  logic special_nan;
  logic special_infinite;
  logic special_zero;

  assign special_nan = nan_a | nan_b | (infinite_a & zero_b) | (zero_a & infinite_b);
  assign special_infinite = infinite_a | infinite_b;
  assign special_zero = zero_a | zero_b;

  // A whole 24 x 24 product does not fit one 909 ps stage at SS beside its operands' fan-out,
  // so the first stage forms four partial products of six bits of b each.
  logic [3:0][29:0] partials;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      partials[slice] = mantissa_a * mantissa_b[6*slice+:6];
    end
  end

  // The product's trailing zeros are those of both mantissas together, so the sticky bits
  // need no wide OR of the product.
  logic [5:0] product_zeros;

  assign product_zeros = {1'b0, trailing_zeros(mantissa_a)} + {1'b0, trailing_zeros(mantissa_b)};

  // first stage register
  logic              sign_q;
  logic signed [9:0] exponent_q;
  logic              nan_q;
  logic              infinite_q;
  logic              zero_q;
  logic [3:0][29:0]  partials_q;
  logic              sticky_low_q;
  logic              sticky_high_q;

  always_ff @(posedge clk) begin
    sign_q <= sign_a ^ sign_b;
    exponent_q <= $signed({2'b00, exponent_a}) + $signed({2'b00, exponent_b}) - 10'sd127;
    nan_q <= special_nan;
    infinite_q <= special_infinite;
    zero_q <= special_zero;
    partials_q <= partials;
    sticky_low_q <= product_zeros < 6'd22;
    sticky_high_q <= product_zeros < 6'd23;
  end

  // product bits 47 to 22
  logic [47:0] full_product;
  logic [25:0] high;

  assign full_product = {18'd0, partials_q[0]} + {12'd0, partials_q[1], 6'd0} + {6'd0, partials_q[2], 12'd0}
                      + {partials_q[3], 18'd0};
  assign high = full_product[47:22];

  // normalise
  logic        top;
  logic [23:0] kept;
  logic        guard;
  logic        sticky;

  assign top = high[25];
  assign kept = top ? high[25:2] : high[24:1];
  assign guard = top ? high[1] : high[0];
  assign sticky = top ? sticky_high_q : sticky_low_q;

  // round to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic [22:0] fraction;

  assign round_up = guard & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + 25'(round_up);
  assign fraction = rounded[24] ? 23'd0 : rounded[22:0];

  // exponent after rounding
  logic signed [9:0] exponent;
  logic              overflow;
  logic              underflow;

  assign exponent = exponent_q + $signed({8'd0, top}) + $signed({8'd0, rounded[24]});
  assign overflow = exponent > 10'sd254;
  assign underflow = exponent < 10'sd1;

  // pack
  fp32_t packed_result;

  always_comb begin
    if (nan_q) begin
      packed_result = 32'h7FC0_0000;
    end else if (infinite_q | (~zero_q & overflow)) begin
      packed_result = {sign_q, 8'hFF, 23'd0};
    end else if (zero_q | underflow) begin
      packed_result = {sign_q, 31'd0};
    end else begin
      packed_result = {sign_q, exponent[7:0], fraction};
    end
  end

  always_ff @(posedge clk) begin
    product <= packed_result;
  end

endmodule
