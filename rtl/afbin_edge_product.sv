// Edge cross product partials
module afbin_edge_product (
  input  logic                     clk,
  input  logic signed [24:0]       xi,
  input  logic signed [24:0]       yi,
  input  logic signed [24:0]       xj,
  input  logic signed [24:0]       yj,
  output logic [5:0][50:0]         terms       // sum of the terms + 3 = xj * yi - xi * yj mod 2^51
);

  // Each product is split by eight multiplier bits, so that no stage holds a whole
  // 25 x 25 product; the low slices are unsigned, the top slice signed.
  logic signed [33:0] plus_low_q;
  logic signed [33:0] plus_middle_q;
  logic signed [33:0] plus_high_q;
  logic signed [33:0] minus_low_q;
  logic signed [33:0] minus_middle_q;
  logic signed [33:0] minus_high_q;

  always_ff @(posedge clk) begin
    plus_low_q <= xj * $signed({1'b0, yi[7:0]});
    plus_middle_q <= xj * $signed({1'b0, yi[15:8]});
    plus_high_q <= xj * $signed(yi[24:16]);
    minus_low_q <= xi * $signed({1'b0, yj[7:0]});
    minus_middle_q <= xi * $signed({1'b0, yj[15:8]});
    minus_high_q <= xi * $signed(yj[24:16]);
  end

  // aligned terms, the subtracted slices complemented
  // A negation here would put one carry chain in front of each sum, so the users add the three
  // missing ones as a constant in their own adder.
  assign terms[0] = 51'(plus_low_q);
  assign terms[1] = 51'(plus_middle_q) << 8;
  assign terms[2] = 51'(plus_high_q) << 16;
  assign terms[3] = ~51'(minus_low_q);
  assign terms[4] = ~(51'(minus_middle_q) << 8);
  assign terms[5] = ~(51'(minus_high_q) << 16);

endmodule
