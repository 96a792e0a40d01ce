// Index rows of both halves in four single-port banks.
module cbuf_index_buf
  import cbuf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rd_valid,
  input  logic [9:0]   rd_row,
  output logic [63:0]  rd_data,
  input  logic         wr_valid,
  input  logic [8:0]   wr_pair,
  input  logic [127:0] wr_data
);

  // BANKS
  logic [63:0] bank_rdata [4];
  logic [3:0]  read_hit;
  logic [3:0]  read_select;     // one-hot bank read in the last cycle, zero when none was

  for (genvar K = 0; K < 4; K++) begin : g_bank
    localparam logic HALF = 1'(K / 2);
    localparam logic PARITY = 1'(K % 2);

    logic       write_hit;
    logic [7:0] address;

    assign read_hit[K] = rd_valid && rd_row[9] == HALF && rd_row[0] == PARITY;
    assign write_hit = wr_valid && wr_pair[8] == HALF;
    assign address = write_hit ? wr_pair[7:0] : rd_row[8:1];

    cbuf_sram_256x64 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (read_hit[K] || write_hit),
      .we      (write_hit),
      .addr    (address),
      .wdata   (wr_data[64*PARITY +: 64]),
      .rdata   (bank_rdata[K])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      read_select <= read_hit;
    end
  end

  // ROW SELECT
  // Banks that were not read hold unknown data, so the select is an AND-OR on a one-hot
  // register rather than a mux on the row bits. It also gives rd_data zero when no row was read.
  always_comb begin
    rd_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      rd_data |= bank_rdata[bank] & {64{read_select[bank]}};
    end
  end

  // Fill writes must keep out of the half that a run reads
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_valid && wr_valid && rd_row[9] == wr_pair[8]));
    end
  end

endmodule
