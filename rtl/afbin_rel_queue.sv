// Two-entry queue for release
module afbin_rel_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [1:0]       count
);

  // The head entry stays in place so that readers see it straight from flops.
  logic [WIDTH-1:0] second;
  logic             load_head;
  logic             load_second;

  assign load_head = (count == 2'd0) | pop;
  assign load_second = push & (((count == 2'd1) & ~pop) | ((count == 2'd2) & pop));

  always_ff @(posedge clk) begin
    if (rst)
      count <= 2'd0;
    else
      count <= count + {1'b0, push} - {1'b0, pop};
  end

  always_ff @(posedge clk) begin
    if (load_head)
      head <= (count == 2'd2) ? second : push_data;
    if (load_second)
      second <= push_data;
  end

endmodule
