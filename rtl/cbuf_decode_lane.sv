// One decode lane, turning an index word into four INT8 weights.
module cbuf_decode_lane
  import cbuf_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] index_word,
  input  logic [4:0]  step0,
  input  logic [4:0]  step1,
  input  logic        base_we,
  input  logic [7:0]  base_addr,
  input  logic [31:0] base_wdata,
  input  logic        delta_we,
  input  logic [5:0]  delta_addr,
  input  logic [15:0] delta_wdata,
  output logic [31:0] weights
);

  // TABLE READS
  logic [7:0]  base_index;
  logic [5:0]  delta_index;
  logic [31:0] base_rdata;
  logic [20:0] delta_rdata;
  logic        stage_valid;     // table data of a window in this cycle

  assign base_index = base_we ? base_addr : index_word[7:0];
  assign delta_index = delta_we ? delta_addr : index_word[13:8];

  cbuf_sram_256x32 u_base (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (in_valid || base_we),
    .we      (base_we),
    .addr    (base_index),
    .wdata   (base_wdata),
    .rdata   (base_rdata)
  );

  cbuf_sram_64x21 u_delta (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (in_valid || delta_we),
    .we      (delta_we),
    .addr    (delta_index),
    .wdata   ({5'b0, delta_wdata}),
    .rdata   (delta_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  // STEP TERMS
  // A negated term enters the sum as its one's complement. Its carry-in goes, with the
  // rounding half (4), into the three low bits of the scaled base, which are otherwise zero.
  logic [12:0] invert0;
  logic [12:0] invert1;
  logic [12:0] enable0;
  logic [12:0] enable1;
  logic [2:0]  low_bits;

  assign invert0 = {13{step0[3]}};
  assign invert1 = {13{step1[3]}};
  assign enable0 = {13{step0[4]}};
  assign enable1 = {13{step1[4]}};
  assign low_bits = 3'd4 + 3'(step0[4] && step0[3]) + 3'(step1[4] && step1[3]);

  // REQUANTIZE AND ADD
  logic [12:0] delta_value [4];
  logic [12:0] term0 [4];
  logic [12:0] term1 [4];
  logic [12:0] total [4];       // 8 * base + 4 + both terms, in eighths
  logic [9:0]  rounded [4];     // base plus the rounded delta
  logic [31:0] weights_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      delta_value[k] = {{9{delta_rdata[4*k+3]}}, delta_rdata[4*k +: 4]};
      term0[k] = ((delta_value[k] << step0[2:0]) ^ invert0) & enable0;
      term1[k] = ((delta_value[k] << step1[2:0]) ^ invert1) & enable1;
      total[k] = {{2{base_rdata[8*k+7]}}, base_rdata[8*k +: 8], low_bits} + term0[k] + term1[k];
      rounded[k] = total[k][12:3];

      // saturate
      if (rounded[k][9:7] == 3'b000 || rounded[k][9:7] == 3'b111) begin
        weights_next[8*k +: 8] = rounded[k][7:0];
      end else begin
        weights_next[8*k +: 8] = {rounded[k][9], {7{!rounded[k][9]}}};
      end
    end
  end

  // WEIGHT REGISTER
  logic weight_clk;

  cbuf_clock_gate u_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weights <= weights_next;
  end

endmodule
