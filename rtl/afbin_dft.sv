// Test-mode reset bypass
module afbin_dft (
  input  logic test_mode,
  input  logic rst_n,
  input  logic presetn,
  input  logic rst_sync,
  input  logic rst_cross_sync,
  input  logic prst_sync,
  input  logic prst_cross_sync,
  output logic rst,
  output logic rst_cross,
  output logic prst,
  output logic prst_cross
);

  // in test mode the pins drive the resets, so the tester controls them directly
  assign rst = test_mode ? ~rst_n : rst_sync;
  assign rst_cross = test_mode ? ~rst_n | ~presetn : rst_cross_sync;
  assign prst = test_mode ? ~presetn : prst_sync;
  assign prst_cross = test_mode ? ~presetn | ~rst_n : prst_cross_sync;

endmodule
