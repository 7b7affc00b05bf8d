// FP32 ordered comparison
module afbin_fp_cmp
  import afbin_pkg::*;
(
  input  fp32_t a,
  input  fp32_t b,
  output logic  less,      // all three are 0 when either operand is NaN
  output logic  greater,
  output logic  equal
);

  // magnitudes, zero for zeros and denormals
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic        nan;

  assign magnitude_a = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
  assign magnitude_b = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
  assign nan = ((a[30:23] == 8'hFF) & (a[22:0] != 23'd0)) | ((b[30:23] == 8'hFF) & (b[22:0] != 23'd0));

  // signs, with -0 read as +0
  logic negative_a;
  logic negative_b;

  assign negative_a = a[31] & (magnitude_a != 31'd0);
  assign negative_b = b[31] & (magnitude_b != 31'd0);

  // order by sign, then by magnitude
  logic magnitude_less;
  logic magnitude_greater;
  logic magnitude_equal;

  assign magnitude_less = magnitude_a < magnitude_b;
  assign magnitude_greater = magnitude_a > magnitude_b;
  assign magnitude_equal = magnitude_a == magnitude_b;

  assign less = ~nan & ((negative_a & ~negative_b) | (~negative_a & ~negative_b & magnitude_less) | (negative_a & negative_b & magnitude_greater));
  assign greater = ~nan & ((~negative_a & negative_b) | (~negative_a & ~negative_b & magnitude_greater) | (negative_a & negative_b & magnitude_less));
  assign equal = ~nan & (negative_a == negative_b) & magnitude_equal;

endmodule
