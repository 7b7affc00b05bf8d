// Test-mode reset bypass
// Each output is one AO22 cell: test_mode AND pin term, OR not-test_mode AND synchronised term.
// The cell is instantiated, not inferred, so that synthesis cannot add the consensus term
// (pin term AND synchronised term). With that term the raw pin reaches the unit reset registers
// while test_mode is held at 0, and those registers become a second, unsynchronised reset path.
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

  logic functional;
  logic pin_rst;
  logic pin_rst_cross;
  logic pin_prst;
  logic pin_prst_cross;

  // in test mode the pins drive the resets, so the tester controls them directly
  assign functional = ~test_mode;
  assign pin_rst = ~rst_n;
  assign pin_rst_cross = ~rst_n | ~presetn;
  assign pin_prst = ~presetn;
  assign pin_prst_cross = ~presetn | ~rst_n;

  AO22x1_ASAP7_75t_R u_rst_mux (
    .A1 (test_mode),
    .A2 (pin_rst),
    .B1 (functional),
    .B2 (rst_sync),
    .Y  (rst)
  );

  AO22x1_ASAP7_75t_R u_rst_cross_mux (
    .A1 (test_mode),
    .A2 (pin_rst_cross),
    .B1 (functional),
    .B2 (rst_cross_sync),
    .Y  (rst_cross)
  );

  AO22x1_ASAP7_75t_R u_prst_mux (
    .A1 (test_mode),
    .A2 (pin_prst),
    .B1 (functional),
    .B2 (prst_sync),
    .Y  (prst)
  );

  AO22x1_ASAP7_75t_R u_prst_cross_mux (
    .A1 (test_mode),
    .A2 (pin_prst_cross),
    .B1 (functional),
    .B2 (prst_cross_sync),
    .Y  (prst_cross)
  );

endmodule
