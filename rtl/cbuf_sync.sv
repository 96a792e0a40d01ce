// Two-flop synchronizer for a level or a Gray-coded bus from the other clock domain.
module cbuf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;      // may go metastable

  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
