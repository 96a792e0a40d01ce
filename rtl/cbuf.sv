// Compressed operand buffer with zero-skip issue for one CNN engine cluster.
module cbuf
  import cbuf_pkg::*;
#(
  parameter int ISSUE_DEPTH = 8                 // issue buffer windows, 2 to 8, full rate from 7
) (
  input  logic                core_clk,
  input  logic                noc_clk,
  input  logic                core_rst_n,
  input  logic                noc_rst_n,

  // PE ARRAY
  output logic                pe_op_valid,
  output logic [OP_WIDTH-1:0] pe_op_data,
  input  logic                pe_op_credit,
  input  logic                pe_wb_valid,
  input  logic [127:0]        pe_wb_data,
  output logic                pe_wb_ready,

  // NOC
  input  logic                noc_fill_valid,
  input  logic [127:0]        noc_fill_data,
  output logic                noc_fill_ready,
  output logic                noc_drain_valid,
  output logic [127:0]        noc_drain_data,
  input  logic                noc_drain_ready,

  // TEST
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // Layout stitches the scan chains
  assign scan_out = '0;

  // RESETS
  // The NoC domain sees the core reset through a synchronizer of its own as well, so the NoC
  // sides of both FIFOs stop within two edges. A beat taken between a short core reset and the
  // arrival of the handshake would otherwise be lost when the FIFO is cleared. The
  // synchronizer's output falls asynchronously, so one register samples it for every NoC-side
  // register, which then all see the reset at the same edge.
  logic core_reset_n;
  logic noc_reset_n;
  logic core_reset_noc_n;               // core reset, released on noc_clk
  logic core_reset_noc_seen_n;

  cbuf_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  cbuf_reset_sync u_noc_reset (
    .clk       (noc_clk),
    .rst_in_n  (noc_rst_n),
    .test_mode (test_mode),
    .rst_n     (noc_reset_n)
  );

  cbuf_reset_sync u_core_reset_noc (
    .clk       (noc_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_noc_n)
  );

  always_ff @(posedge noc_clk) begin
    core_reset_noc_seen_n <= core_reset_noc_n;
  end

  // NOC FIFOS
  logic         fill_valid;
  logic [127:0] fill_data;
  logic         fill_ready;
  logic         fill_clearing;
  logic         drain_valid;
  logic [127:0] drain_data;
  logic         drain_ready;
  logic [4:0]   drain_space;
  logic         drain_clearing;
  logic [3:0]   unused_fill_space;      // NoC side figures that nothing reads
  logic         unused_fill_clearing;
  logic         unused_drain_clearing;

  cbuf_async_fifo #(
    .WIDTH   (128),
    .FRAMING (1'b1)
  ) u_fill_fifo (
    .scan_en       (scan_en),
    .wr_clk        (noc_clk),
    .wr_rst_n      (noc_reset_n),
    .wr_peer_rst_n (core_reset_noc_seen_n),
    .wr_valid      (noc_fill_valid),
    .wr_data       (noc_fill_data),
    .wr_ready      (noc_fill_ready),
    .wr_space      (unused_fill_space),
    .wr_clearing   (unused_fill_clearing),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_reset_n),
    .rd_peer_rst_n (1'b1),
    .rd_valid      (fill_valid),
    .rd_data       (fill_data),
    .rd_ready      (fill_ready),
    .rd_clearing   (fill_clearing)
  );

  // The drain loop runs through the read pointer's crossing, the command unit's read pipeline
  // and the write pointer's crossing. Sixteen entries keep one beat a cycle even when each
  // crossing takes a third edge, which eight did not.
  cbuf_async_fifo #(
    .WIDTH      (128),
    .DEPTH      (16),
    .FRAMING    (1'b0),
    .RD_FRAMING (1'b1)
  ) u_drain_fifo (
    .scan_en       (scan_en),
    .wr_clk        (core_clk),
    .wr_rst_n      (core_reset_n),
    .wr_peer_rst_n (1'b1),
    .wr_valid      (drain_valid),
    .wr_data       (drain_data),
    .wr_ready      (drain_ready),
    .wr_space      (drain_space),
    .wr_clearing   (drain_clearing),
    .rd_clk        (noc_clk),
    .rd_rst_n      (noc_reset_n),
    .rd_peer_rst_n (core_reset_noc_seen_n),
    .rd_valid      (noc_drain_valid),
    .rd_data       (noc_drain_data),
    .rd_ready      (noc_drain_ready),
    .rd_clearing   (unused_drain_clearing)
  );

  // COMMAND UNIT
  logic                  run_valid;
  logic                  run_buf;
  logic [9:0]            run_windows;
  logic [10:0]           run_passes;
  logic [9:0]            run_base;
  logic [1:0]            run_halves;
  logic                  run_active;
  logic                  run_queued;
  logic [1:0]            busy_halves;
  logic [1:0]            busy_buffers;
  logic [4:0]            step0 [DECODE_LANES];
  logic [4:0]            step1 [DECODE_LANES];
  logic [6:0]            threshold;
  logic [DICT_WIDTH-1:0] dict0;
  logic [DICT_WIDTH-1:0] dict1;
  logic [8:0]            cmd_address;
  logic [127:0]          cmd_write_data;
  logic                  cmd_index_we;
  logic                  cmd_base_we;
  logic                  cmd_delta_we;
  logic [1:0]            cmd_prefix_ce;
  logic [1:0]            cmd_prefix_we;
  logic [1:0]            cmd_line_ce;
  logic [1:0]            cmd_line_we;
  logic [63:0]           prefix_rdata [2];
  logic [127:0]          line_rdata [2];
  logic                  open;
  logic                  open_buf;
  logic [9:0]            open_count;
  logic                  closed;
  logic                  overflow;
  logic [9:0]            stored_windows;
  logic [8:0]            end_line;
  logic [4:0]            end_nibble;

  cbuf_cmd u_cmd (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_ready     (fill_ready),
    .fill_clearing  (fill_clearing),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_ready    (drain_ready),
    .drain_space    (drain_space),
    .drain_clearing (drain_clearing),
    .run_valid      (run_valid),
    .run_buf        (run_buf),
    .run_windows    (run_windows),
    .run_passes     (run_passes),
    .run_base       (run_base),
    .run_halves     (run_halves),
    .run_active     (run_active),
    .run_queued     (run_queued),
    .busy_halves    (busy_halves),
    .busy_buffers   (busy_buffers),
    .step0          (step0),
    .step1          (step1),
    .threshold      (threshold),
    .dict0          (dict0),
    .dict1          (dict1),
    .address        (cmd_address),
    .write_data     (cmd_write_data),
    .index_we       (cmd_index_we),
    .base_we        (cmd_base_we),
    .delta_we       (cmd_delta_we),
    .prefix_ce      (cmd_prefix_ce),
    .prefix_we      (cmd_prefix_we),
    .line_ce        (cmd_line_ce),
    .line_we        (cmd_line_we),
    .prefix_rdata0  (prefix_rdata[0]),
    .prefix_rdata1  (prefix_rdata[1]),
    .line_rdata0    (line_rdata[0]),
    .line_rdata1    (line_rdata[1]),
    .open           (open),
    .open_buf       (open_buf),
    .open_count     (open_count),
    .closed         (closed),
    .overflow       (overflow),
    .stored_windows (stored_windows),
    .end_line       (end_line),
    .end_nibble     (end_nibble)
  );

  // STREAM CONTROLLER
  logic       prime;
  logic       prime_buf;
  logic       launch_ready;
  logic       launch;
  logic       launch_buf;
  logic [8:0] launch_window;
  logic       index_valid;
  logic [9:0] index_row;
  logic       lane_valid;
  logic       mask_valid;
  logic       mask_marker;
  logic       mask_out_valid;
  logic       mask_out_drop;
  logic       act_valid;
  logic [3:0] occupancy;
  logic [3:0] credits;

  cbuf_stream #(
    .ISSUE_DEPTH (ISSUE_DEPTH)
  ) u_stream (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .run_valid      (run_valid),
    .run_buf        (run_buf),
    .run_windows    (run_windows),
    .run_passes     (run_passes),
    .run_base       (run_base),
    .run_halves     (run_halves),
    .run_active     (run_active),
    .run_queued     (run_queued),
    .busy_halves    (busy_halves),
    .busy_buffers   (busy_buffers),
    .prime          (prime),
    .prime_buf      (prime_buf),
    .launch_ready   (launch_ready),
    .launch         (launch),
    .launch_buf     (launch_buf),
    .launch_window  (launch_window),
    .index_valid    (index_valid),
    .index_row      (index_row),
    .lane_valid     (lane_valid),
    .mask_valid     (mask_valid),
    .mask_marker    (mask_marker),
    .mask_out_valid (mask_out_valid),
    .mask_out_drop  (mask_out_drop),
    .act_valid      (act_valid),
    .occupancy      (occupancy),
    .credits        (credits),
    .pe_op_credit   (pe_op_credit)
  );

  // WEIGHT PATH
  logic [63:0]  index_data;
  logic [127:0] weights;

  cbuf_index_buf u_index (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .rd_valid (index_valid),
    .rd_row   (index_row),
    .rd_data  (index_data),
    .wr_valid (cmd_index_we),
    .wr_pair  (cmd_address),
    .wr_data  (cmd_write_data)
  );

  for (genvar L = 0; L < DECODE_LANES; L++) begin : g_lane
    cbuf_decode_lane #(
      .LANE (L)
    ) u_lane (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .in_valid    (lane_valid),
      .index_word  (index_data[16*L +: 16]),
      .step0       (step0[L]),
      .step1       (step1[L]),
      .base_we     (cmd_base_we),
      .base_addr   (cmd_address[7:0]),
      .base_wdata  (cmd_write_data[32*L +: 32]),
      .delta_we    (cmd_delta_we),
      .delta_addr  (cmd_address[5:0]),
      .delta_wdata (cmd_write_data[16*L +: 16]),
      .weights     (weights[32*L +: 32])
    );
  end

  // ACTIVATION PATH
  logic [1:0]   dec_prefix_ce;
  logic [7:0]   dec_prefix_addr;
  logic [1:0]   dec_line_ce;
  logic [7:0]   dec_line_addr;
  logic [127:0] acts;
  logic [1:0]   cmp_prefix_we;
  logic [7:0]   cmp_prefix_addr;
  logic [63:0]  cmp_prefix_wdata;
  logic [1:0]   cmp_lo_we;
  logic [7:0]   cmp_lo_addr;
  logic [63:0]  cmp_lo_wdata;
  logic [1:0]   cmp_hi_we;
  logic [7:0]   cmp_hi_addr;
  logic [63:0]  cmp_hi_wdata;

  cbuf_decompress u_decompress (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .dict0         (dict0),
    .dict1         (dict1),
    .prime         (prime),
    .prime_buf     (prime_buf),
    .launch_ready  (launch_ready),
    .launch        (launch),
    .launch_buf    (launch_buf),
    .launch_window (launch_window),
    .prefix_ce     (dec_prefix_ce),
    .prefix_addr   (dec_prefix_addr),
    .prefix_rdata0 (prefix_rdata[0]),
    .prefix_rdata1 (prefix_rdata[1]),
    .line_ce       (dec_line_ce),
    .line_addr     (dec_line_addr),
    .line_rdata0   (line_rdata[0]),
    .line_rdata1   (line_rdata[1]),
    .act_valid     (act_valid),
    .act_data      (acts)
  );

  cbuf_compress u_compress (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .dict0          (dict0),
    .dict1          (dict1),
    .open           (open),
    .open_buf       (open_buf),
    .open_count     (open_count),
    .closed         (closed),
    .pe_wb_valid    (pe_wb_valid),
    .pe_wb_data     (pe_wb_data),
    .pe_wb_ready    (pe_wb_ready),
    .prefix_we      (cmp_prefix_we),
    .prefix_addr    (cmp_prefix_addr),
    .prefix_wdata   (cmp_prefix_wdata),
    .lo_we          (cmp_lo_we),
    .lo_addr        (cmp_lo_addr),
    .lo_wdata       (cmp_lo_wdata),
    .hi_we          (cmp_hi_we),
    .hi_addr        (cmp_hi_addr),
    .hi_wdata       (cmp_hi_wdata),
    .overflow       (overflow),
    .stored_windows (stored_windows),
    .end_line       (end_line),
    .end_nibble     (end_nibble)
  );

  for (genvar B = 0; B < 2; B++) begin : g_act
    cbuf_act_buf u_act (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .dec_prefix_ce    (dec_prefix_ce[B]),
      .dec_prefix_addr  (dec_prefix_addr),
      .dec_line_ce      (dec_line_ce[B]),
      .dec_line_addr    (dec_line_addr),
      .cmp_prefix_we    (cmp_prefix_we[B]),
      .cmp_prefix_addr  (cmp_prefix_addr),
      .cmp_prefix_wdata (cmp_prefix_wdata),
      .cmp_lo_we        (cmp_lo_we[B]),
      .cmp_lo_addr      (cmp_lo_addr),
      .cmp_lo_wdata     (cmp_lo_wdata),
      .cmp_hi_we        (cmp_hi_we[B]),
      .cmp_hi_addr      (cmp_hi_addr),
      .cmp_hi_wdata     (cmp_hi_wdata),
      .cmd_prefix_ce    (cmd_prefix_ce[B]),
      .cmd_prefix_we    (cmd_prefix_we[B]),
      .cmd_prefix_addr  (cmd_address[7:0]),
      .cmd_prefix_wdata (cmd_write_data[63:0]),
      .cmd_line_ce      (cmd_line_ce[B]),
      .cmd_line_we      (cmd_line_we[B]),
      .cmd_line_addr    (cmd_address[7:0]),
      .cmd_line_wdata   (cmd_write_data),
      .prefix_rdata     (prefix_rdata[B]),
      .line_rdata       (line_rdata[B])
    );
  end

  // SKIP AND ISSUE
  logic [OP_WIDTH-1:0] mask_data;

  cbuf_skip u_skip (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (mask_valid),
    .in_marker (mask_marker),
    .weights   (weights),
    .acts      (acts),
    .threshold (threshold),
    .out_valid (mask_out_valid),
    .out_data  (mask_data),
    .out_drop  (mask_out_drop)
  );

  cbuf_issue #(
    .ISSUE_DEPTH (ISSUE_DEPTH)
  ) u_issue (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .in_valid     (mask_out_valid),
    .in_data      (mask_data),
    .pe_op_credit (pe_op_credit),
    .pe_op_valid  (pe_op_valid),
    .pe_op_data   (pe_op_data),
    .occupancy    (occupancy),
    .credits      (credits)
  );

endmodule
