// FP32 to 16.8 fixed point, one stage
module afbin_fp_fix
  import afbin_pkg::*;
(
  input  logic  clk,
  input  fp32_t a,
  output fix_t  fixed
);

  // operand fields
  logic        sign;
  logic [7:0]  exponent;
  logic [23:0] mantissa;
  logic        zero;
  logic        top;
  logic        nan;

  assign sign = a[31];
  assign exponent = a[30:23];
  assign mantissa = {1'b1, a[22:0]};
  assign zero = exponent == 8'd0;
  assign top = exponent == 8'hFF;
  assign nan = top & (a[22:0] != 23'd0);

  // a * 256 = mantissa * 2^(exponent - 142); a shift of 25 or more leaves nothing
  logic        saturate;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [47:0] shifted;
  logic [23:0] kept;
  logic        guard;
  logic        rest;

  assign saturate = exponent >= 8'd142;
  assign distance = 8'd142 - exponent;
  assign shift = (distance > 8'd25) ? 5'd25 : distance[4:0];
  assign shifted = {mantissa, 24'd0} >> shift;
  assign kept = shifted[47:24];
  assign guard = shifted[23];
  assign rest = shifted[22:0] != 23'd0;

  // round to nearest even; the negative case uses -(k + u) = ~k + (1 - u)
  logic        round_up;
  logic [23:0] signed_value;

  assign round_up = guard & (rest | kept[0]);
  assign signed_value = (sign ? ~kept : kept) + 24'(sign ^ round_up);

  // saturate and pack
  fix_t packed_result;

  always_comb begin
    if (nan | zero) begin
      packed_result = '0;
    end else if (saturate) begin
      packed_result = sign ? fix_t'(24'h80_0000) : fix_t'(24'h7F_FFFF);
    end else if (~sign & signed_value[23]) begin
      packed_result = fix_t'(24'h7F_FFFF);
    end else begin
      packed_result = fix_t'(signed_value);
    end
  end

  always_ff @(posedge clk) begin
    fixed <= packed_result;
  end

endmodule
