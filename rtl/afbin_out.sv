// Output buffer
module afbin_out
  import afbin_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          beat_valid,
  output logic          beat_ready,
  input  beat_t         beat,
  output logic          rast_valid,
  input  logic          rast_ready,
  output logic [271:0]  rast_data,
  output logic          beat_sent
);

  // Second entry
  // beat_ready comes from a flop, so release may send one beat after the output entry stalls. That beat
  // waits here.
  logic         spare_valid;
  logic [271:0] spare_data;
  logic         output_load;

  assign beat_ready = ~spare_valid;
  assign output_load = ~rast_valid | rast_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rast_valid <= 1'b0;
      spare_valid <= 1'b0;
      beat_sent <= 1'b0;
    end else begin
      beat_sent <= rast_valid & rast_ready;
      if (output_load) begin
        rast_valid <= spare_valid | beat_valid;
        spare_valid <= 1'b0;
      end else begin
        spare_valid <= spare_valid | beat_valid;
      end
    end
  end

  // Output entry and second entry data
  always_ff @(posedge clk) begin
    if (output_load)
      rast_data <= spare_valid ? spare_data : beat;
    if (~spare_valid)
      spare_data <= beat;
  end

endmodule
