// FP32 reciprocal, four stages
module afbin_fp_rcp
  import afbin_pkg::*;
(
  input  logic  clk,
  input  fp32_t a,
  output fp32_t reciprocal
);

  // seed of 2^25 / (513 + 2i), rounded half up
  function automatic logic [255:0][15:0] seed_table();
    logic [255:0][15:0] table_value;
    for (int index = 0; index < 256; index++) begin
      table_value[index] = 16'(((1 << 26) + (513 + 2 * index)) / (2 * (513 + 2 * index)));
    end
    return table_value;
  endfunction

  localparam logic [255:0][15:0] Seeds = seed_table();

  // operand classes, denormals as zero
  logic zero;
  logic top;
  logic power_of_two;

  assign zero = a[30:23] == 8'd0;
  assign top = a[30:23] == 8'hFF;
  assign power_of_two = a[22:0] == 23'd0;

  // first stage: seed lookup and the seed product P = M * T in four slices of the seed
  logic [15:0]      seed;
  logic [3:0][27:0] seed_slices;

  assign seed = Seeds[a[22:15]];

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      seed_slices[slice] = {1'b1, a[22:0]} * seed[4*slice+:4];
    end
  end

  logic             sign_q1;
  logic [7:0]       exponent_q1;
  logic [15:0]      seed_q1;
  logic [3:0][27:0] seed_slices_q1;
  logic             nan_q1;
  logic             infinite_q1;
  logic             zero_q1;
  logic             power_q1;

  always_ff @(posedge clk) begin
    sign_q1 <= a[31];
    exponent_q1 <= a[30:23];
    seed_q1 <= seed;
    seed_slices_q1 <= seed_slices;
    nan_q1 <= top & ~power_of_two;
    infinite_q1 <= top & power_of_two;
    zero_q1 <= zero;
    power_q1 <= power_of_two;
  end

  // second stage: error E = 2^40 - P
  logic [39:0] error;

  assign error = 40'd0 - ({12'd0, seed_slices_q1[0]} + {8'd0, seed_slices_q1[1], 4'd0}
                          + {4'd0, seed_slices_q1[2], 8'd0} + {seed_slices_q1[3], 12'd0});

  logic        sign_q2;
  logic [7:0]  exponent_q2;
  logic [15:0] seed_q2;
  logic [25:0] reduced_q2;
  logic        nan_q2;
  logic        infinite_q2;
  logic        zero_q2;
  logic        power_q2;

  always_ff @(posedge clk) begin
    sign_q2 <= sign_q1;
    exponent_q2 <= exponent_q1;
    seed_q2 <= seed_q1;
    reduced_q2 <= error[39:14];
    nan_q2 <= nan_q1;
    infinite_q2 <= infinite_q1;
    zero_q2 <= zero_q1;
    power_q2 <= power_q1;
  end

  // third stage: T * (E >> 14) in two halves of the seed
  logic        sign_q3;
  logic [7:0]  exponent_q3;
  logic [1:0][33:0] half_q3;
  logic        nan_q3;
  logic        infinite_q3;
  logic        zero_q3;
  logic        power_q3;

  always_ff @(posedge clk) begin
    sign_q3 <= sign_q2;
    exponent_q3 <= exponent_q2;
    half_q3[0] <= reduced_q2 * seed_q2[7:0];
    half_q3[1] <= reduced_q2 * seed_q2[15:8];
    nan_q3 <= nan_q2;
    infinite_q3 <= infinite_q2;
    zero_q3 <= zero_q2;
    power_q3 <= power_q2;
  end

  // fourth stage: R = T * (E >> 14), truncated
  logic [41:0] refined;
  logic        high;
  logic [22:0] fraction;
  logic signed [9:0] exponent;
  logic signed [9:0] power_exponent;

  assign refined = {8'd0, half_q3[0]} + {half_q3[1], 8'd0};
  assign high = refined[40];
  assign fraction = high ? refined[39:17] : refined[38:16];
  assign exponent = (high ? 10'sd253 : 10'sd252) - $signed({2'b00, exponent_q3});
  assign power_exponent = 10'sd254 - $signed({2'b00, exponent_q3});

  // pack
  fp32_t packed_result;

  always_comb begin
    if (nan_q3) begin
      packed_result = 32'h7FC0_0000;
    end else if (zero_q3) begin
      packed_result = {sign_q3, 8'hFF, 23'd0};
    end else if (infinite_q3) begin
      packed_result = {sign_q3, 31'd0};
    end else if (power_q3) begin
      packed_result = (power_exponent < 10'sd1) ? {sign_q3, 31'd0} : {sign_q3, power_exponent[7:0], 23'd0};
    end else begin
      packed_result = (exponent < 10'sd1) ? {sign_q3, 31'd0} : {sign_q3, exponent[7:0], fraction};
    end
  end

  always_ff @(posedge clk) begin
    reciprocal <= packed_result;
  end

endmodule
