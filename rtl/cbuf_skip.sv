// Zero and threshold masks, window drop and the mask-and-issue register.
module cbuf_skip
  import cbuf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic                in_marker,
  input  logic [8*LANES-1:0]  weights,
  input  logic [8*LANES-1:0]  acts,
  input  logic [6:0]          threshold,
  output logic                out_valid,
  output logic [OP_WIDTH-1:0] out_data,
  output logic                out_drop
);

  // LANE MASKS
  logic                window;         // a window, not a marker, is at the stage
  logic                marker;
  logic [7:0]          magnitude [LANES];
  logic [LANES-1:0]    lane_enable;
  logic [OP_WIDTH-1:0] masked_data;

  assign window = in_valid && !in_marker;
  assign marker = in_valid && in_marker;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      magnitude[lane] = weights[8*lane+7] ? 8'(-weights[8*lane +: 8]) : weights[8*lane +: 8];
      lane_enable[lane] = window && acts[8*lane +: 8] != 8'd0 && magnitude[lane] >= {1'b0, threshold};
      masked_data[17*lane +: 17] = lane_enable[lane] ? {1'b1, acts[8*lane +: 8], weights[8*lane +: 8]} : 17'd0;
    end
  end

  // MASK-AND-ISSUE REGISTER
  // The data is zero in every cycle without a window, so a marker needs no data path of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_drop <= 1'b0;
    end else begin
      out_valid <= marker || lane_enable != '0;
      out_drop <= window && lane_enable == '0;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= masked_data;
  end

endmodule
