// SRAM clock gate cell model
// The kit has Verilog models of its RVT cells only; this SLVT gate has the function of
// ICGx8DC_ASAP7_75t_R, written here for the simulators.
module ICGx8DC_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // Latch the enable while the clock is low
  logic open_gate;

  always_latch begin
    if (!CLK) begin
      open_gate = ENA | SE;
    end
  end

  assign GCLK = CLK & open_gate;

endmodule
