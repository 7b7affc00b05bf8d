// Reset from an unknown state
module afbin_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The specification's minimum reset length is 16 pclk cycles.
  localparam int RESET_PCLK_CYCLES = 16;
  localparam int RUN_CLK_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic geo_valid = 1'b0;
  logic geo_ready;
  logic [415:0] geo_data = '0;
  logic rast_valid;
  logic rast_ready = 1'b1;
  logic [271:0] rast_data;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  afbin dut (
    .clk(clk),
    .rst_n(rst_n),
    .geo_valid(geo_valid),
    .geo_ready(geo_ready),
    .geo_data(geo_data),
    .rast_valid(rast_valid),
    .rast_ready(rast_ready),
    .rast_data(rast_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks: 909 ps and a pclk of 10 ns at an odd phase
  always #0.4545 clk = ~clk;
  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // Hold both resets for the minimum length, then run and read STATUS
  int reset_cycles = RESET_PCLK_CYCLES;
  bit in_reset = 1'b1;
  int errors = 0;
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("RESET holding rst_n and presetn low for %0d pclk cycles", reset_cycles);
    rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
    presetn = reset_cycles > 0 ? 1'b0 : 1'b1;
    repeat (reset_cycles) @(posedge pclk);
    in_reset = 1'b0;
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("RESET released at %0t", $time);
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    apb_paddr = 12'h004;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    if (apb_pready !== 1'b1) begin
      errors++;
      $error("RESET the STATUS read found apb_pready %b in its access phase", apb_pready);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (RUN_CLK_CYCLES) @(posedge clk);
    if (errors == 0) begin
      $display("RESET PASS: geo_ready, rast_valid, apb_pready and apb_pslverr known in every cycle after the reset");
    end else begin
      $display("RESET FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

  // Control outputs are known once the reset has run its minimum length
  task automatic judge(string name, logic value);
    if ($isunknown(value) && !in_reset) begin
      errors++;
      if (errors <= 10) $error("RESET %s is %b at %0t", name, value, $time);
    end
  endtask

  always @(posedge clk) begin
    judge("geo_ready", geo_ready);
    judge("rast_valid", rast_valid);
  end

  always @(posedge pclk) begin
    judge("apb_pready", apb_pready);
    judge("apb_pslverr", apb_pslverr);
  end

endmodule
