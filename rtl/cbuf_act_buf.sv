// Prefix table and line store of one activation buffer, with the selection of their users.
module cbuf_act_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         dec_prefix_ce,
  input  logic [7:0]   dec_prefix_addr,
  input  logic         dec_line_ce,
  input  logic [7:0]   dec_line_addr,
  input  logic         cmp_prefix_we,
  input  logic [7:0]   cmp_prefix_addr,
  input  logic [63:0]  cmp_prefix_wdata,
  input  logic         cmp_lo_we,
  input  logic [7:0]   cmp_lo_addr,
  input  logic [63:0]  cmp_lo_wdata,
  input  logic         cmp_hi_we,
  input  logic [7:0]   cmp_hi_addr,
  input  logic [63:0]  cmp_hi_wdata,
  input  logic         cmd_prefix_ce,
  input  logic         cmd_prefix_we,
  input  logic [7:0]   cmd_prefix_addr,
  input  logic [63:0]  cmd_prefix_wdata,
  input  logic         cmd_line_ce,
  input  logic         cmd_line_we,
  input  logic [7:0]   cmd_line_addr,
  input  logic [127:0] cmd_line_wdata,
  output logic [63:0]  prefix_rdata,
  output logic [127:0] line_rdata
);

  // PREFIX TABLE

  logic        prefix_ce;
  logic        prefix_we;
  logic [7:0]  prefix_addr;
  logic [63:0] prefix_wdata;

  assign prefix_ce = dec_prefix_ce | cmp_prefix_we | cmd_prefix_ce;
  assign prefix_we = cmp_prefix_we | (cmd_prefix_ce & cmd_prefix_we);
  assign prefix_wdata = cmp_prefix_we ? cmp_prefix_wdata : cmd_prefix_wdata;

  always_comb begin
    if (dec_prefix_ce) begin
      prefix_addr = dec_prefix_addr;
    end else if (cmp_prefix_we) begin
      prefix_addr = cmp_prefix_addr;
    end else begin
      prefix_addr = cmd_prefix_addr;
    end
  end

  cbuf_sram_256x64 u_prefix (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (prefix_ce),
    .we      (prefix_we),
    .addr    (prefix_addr),
    .wdata   (prefix_wdata),
    .rdata   (prefix_rdata)
  );

  // LINE STORE

  logic        lo_ce;
  logic        lo_we;
  logic [7:0]  lo_addr;
  logic [63:0] lo_wdata;
  logic        hi_ce;
  logic        hi_we;
  logic [7:0]  hi_addr;
  logic [63:0] hi_wdata;

  assign lo_ce = dec_line_ce | cmp_lo_we | cmd_line_ce;
  assign lo_we = cmp_lo_we | (cmd_line_ce & cmd_line_we);
  assign lo_wdata = cmp_lo_we ? cmp_lo_wdata : cmd_line_wdata[63:0];
  assign hi_ce = dec_line_ce | cmp_hi_we | cmd_line_ce;
  assign hi_we = cmp_hi_we | (cmd_line_ce & cmd_line_we);
  assign hi_wdata = cmp_hi_we ? cmp_hi_wdata : cmd_line_wdata[127:64];

  always_comb begin
    if (dec_line_ce) begin
      lo_addr = dec_line_addr;
      hi_addr = dec_line_addr;
    end else begin
      lo_addr = cmp_lo_we ? cmp_lo_addr : cmd_line_addr;
      hi_addr = cmp_hi_we ? cmp_hi_addr : cmd_line_addr;
    end
  end

  cbuf_sram_256x64 u_line_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lo_ce),
    .we      (lo_we),
    .addr    (lo_addr),
    .wdata   (lo_wdata),
    .rdata   (line_rdata[63:0])
  );

  cbuf_sram_256x64 u_line_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (hi_ce),
    .we      (hi_we),
    .addr    (hi_addr),
    .wdata   (hi_wdata),
    .rdata   (line_rdata[127:64])
  );

  // ONE USER PER MACRO

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(dec_prefix_ce && cmp_prefix_we) && !(dec_prefix_ce && cmd_prefix_ce) && !(cmp_prefix_we && cmd_prefix_ce));
      assert (!(dec_line_ce && cmp_lo_we) && !(dec_line_ce && cmd_line_ce) && !(cmp_lo_we && cmd_line_ce));
      assert (!(dec_line_ce && cmp_hi_we) && !(dec_line_ce && cmd_line_ce) && !(cmp_hi_we && cmd_line_ce));
    end
  end

endmodule
