// FP32 unit bench against model vectors
module fp_bench;
  import afbin_pkg::*;

  localparam int MaxVectors = 1 << 20;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  string folder;
  int errors = 0;
  int checked [5];

  // vectors
  logic [95:0] multiply_vectors [MaxVectors];
  logic [95:0] add_vectors [MaxVectors];
  logic [63:0] reciprocal_vectors [MaxVectors];
  logic [55:0] fix_vectors [MaxVectors];
  logic [67:0] compare_vectors [MaxVectors];
  int counts [5];

  function automatic int read_count(string path, int line);
    int handle;
    int value;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "fp_bench: cannot open %s", path);
    end
    for (int index = 0; index <= line; index++) begin
      if ($fscanf(handle, "%d", value) != 1) begin
        $fatal(1, "fp_bench: short count file %s", path);
      end
    end
    $fclose(handle);
    return value;
  endfunction

  // units, one vector a cycle
  int          index [4];
  fp32_t       multiply_product;
  fp32_t       add_total;
  fp32_t       reciprocal;
  fix_t        fixed;
  logic        less;
  logic        greater;
  logic        equal;

  afbin_fp_mul u_mul (.clk(clk), .a(multiply_vectors[index[0]][95:64]),
                      .b(multiply_vectors[index[0]][63:32]), .product(multiply_product));
  afbin_fp_add u_add (.clk(clk), .a(add_vectors[index[1]][95:64]),
                      .b(add_vectors[index[1]][63:32]), .total(add_total));
  afbin_fp_rcp u_rcp (.clk(clk), .a(reciprocal_vectors[index[2]][63:32]),
                      .reciprocal(reciprocal));
  afbin_fp_fix u_fix (.clk(clk), .a(fix_vectors[index[3]][55:24]), .fixed(fixed));
  afbin_fp_cmp u_cmp (.a(compare_vectors[checked[4]][67:36]), .b(compare_vectors[checked[4]][35:4]),
                      .less(less), .greater(greater), .equal(equal));

  // expected results travel beside each pipeline
  localparam int Latency [4] = '{2, 2, 4, 1};
  int in_flight [4][5];
  int filled [4];

  task automatic report(string name, int vector, logic [31:0] a, logic [31:0] b, logic [31:0] got, logic [31:0] want);
    errors++;
    if (errors <= 20) begin
      $display("fp_bench: MISMATCH %s vector %0d a=%08x b=%08x got=%08x want=%08x", name, vector, a, b, got, want);
    end
  endtask

  always @(posedge clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      for (int stage = 4; stage > 0; stage--) begin
        in_flight[unit][stage] = in_flight[unit][stage-1];
      end
      in_flight[unit][0] = index[unit];
      if (filled[unit] < Latency[unit]) begin
        filled[unit]++;
      end
    end
  end

  // checks after each edge
  always @(negedge clk) begin
    int vector;
    if (filled[0] == Latency[0] && in_flight[0][1] < counts[0] && checked[0] <= in_flight[0][1]) begin
      vector = in_flight[0][1];
      if (multiply_product !== multiply_vectors[vector][31:0]) begin
        report("fmul", vector, multiply_vectors[vector][95:64], multiply_vectors[vector][63:32], multiply_product, multiply_vectors[vector][31:0]);
      end
      checked[0] = vector + 1;
    end
    if (filled[1] == Latency[1] && in_flight[1][1] < counts[1] && checked[1] <= in_flight[1][1]) begin
      vector = in_flight[1][1];
      if (add_total !== add_vectors[vector][31:0]) begin
        report("fadd", vector, add_vectors[vector][95:64], add_vectors[vector][63:32], add_total, add_vectors[vector][31:0]);
      end
      checked[1] = vector + 1;
    end
    if (filled[2] == Latency[2] && in_flight[2][3] < counts[2] && checked[2] <= in_flight[2][3]) begin
      vector = in_flight[2][3];
      if (reciprocal !== reciprocal_vectors[vector][31:0]) begin
        report("frcp", vector, reciprocal_vectors[vector][63:32], 0, reciprocal, reciprocal_vectors[vector][31:0]);
      end
      checked[2] = vector + 1;
    end
    if (filled[3] == Latency[3] && in_flight[3][0] < counts[3] && checked[3] <= in_flight[3][0]) begin
      vector = in_flight[3][0];
      if (fixed !== fix_vectors[vector][23:0]) begin
        report("f2fix", vector, fix_vectors[vector][55:24], 0, 32'(fixed), 32'(fix_vectors[vector][23:0]));
      end
      checked[3] = vector + 1;
    end
    if (checked[4] < counts[4]) begin
      if ({less, greater, equal} !== compare_vectors[checked[4]][2:0]) begin
        report("fcmp", checked[4], compare_vectors[checked[4]][67:36], compare_vectors[checked[4]][35:4],
               32'({less, greater, equal}), 32'(compare_vectors[checked[4]][2:0]));
      end
      checked[4]++;
    end
  end

  // stimulus: next vector after each edge
  always @(posedge clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      if (index[unit] < counts[unit] + 4) begin
        index[unit] <= index[unit] + 1;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "fp_bench: +vectors=FOLDER is required");
    end
    for (int line = 0; line < 5; line++) begin
      counts[line] = read_count({folder, "/counts.txt"}, line);
    end
    $readmemh({folder, "/fmul.hex"}, multiply_vectors, 0, counts[0] - 1);
    $readmemh({folder, "/fadd.hex"}, add_vectors, 0, counts[1] - 1);
    $readmemh({folder, "/frcp.hex"}, reciprocal_vectors, 0, counts[2] - 1);
    $readmemh({folder, "/f2fix.hex"}, fix_vectors, 0, counts[3] - 1);
    $readmemh({folder, "/fcmp.hex"}, compare_vectors, 0, counts[4] - 1);
    for (int unit = 0; unit < 4; unit++) begin
      index[unit] = 0;
      filled[unit] = 0;
    end
    for (int unit = 0; unit < 5; unit++) begin
      checked[unit] = 0;
    end
    $display("fp_bench: %0d fmul, %0d fadd, %0d frcp, %0d f2fix, %0d compare vectors", counts[0], counts[1], counts[2], counts[3], counts[4]);
    while (checked[0] < counts[0] || checked[1] < counts[1] || checked[2] < counts[2]
           || checked[3] < counts[3] || checked[4] < counts[4]) begin
      @(posedge clk);
    end
    $display("fp_bench: checked %0d fmul, %0d fadd, %0d frcp, %0d f2fix, %0d compare", checked[0], checked[1], checked[2], checked[3], checked[4]);
    if (errors != 0) begin
      $display("fp_bench: FAIL, %0d mismatches", errors);
      $fatal(1, "fp_bench: mismatches");
    end
    $display("fp_bench: PASS");
    $finish;
  end

endmodule
