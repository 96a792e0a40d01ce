// Testbench of cbuf with a small issue buffer: plays a case and watches the buffer's occupancy.
`timescale 1ns/1ps
module cbuf_depth_tb #(
  parameter int ISSUE_DEPTH = 2                    // set by the build
);

  localparam real PROBE_SKEW_NS = 0.045;           // after every input change of the player

  real    core_period_ns;
  logic   core_clk;
  logic   noc_clk;
  logic   core_rst_n;
  logic   noc_rst_n;
  logic   done;
  int     failures;                                // the player's
  int     depth_failures;

  // PE PORTS
  logic         pe_op_valid;
  logic [271:0] pe_op_data;
  logic         pe_op_credit;
  logic         pe_wb_valid;
  logic [127:0] pe_wb_data;
  logic         pe_wb_ready;

  // NOC PORTS
  logic         noc_fill_valid;
  logic [127:0] noc_fill_data;
  logic         noc_fill_ready;
  logic         noc_drain_valid;
  logic [127:0] noc_drain_data;
  logic         noc_drain_ready;
  logic [15:0]  scan_out;

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $fatal(1, "no +period_ns: make passes the core period of the grade's design file");
    end
    forever #(core_period_ns / 2) core_clk = ~core_clk;
  end

  initial begin
    noc_clk = 1'b0;
    forever #0.625 noc_clk = ~noc_clk;
  end

  cbuf #(
    .ISSUE_DEPTH (ISSUE_DEPTH)
  ) dut (
    .core_clk        (core_clk),
    .noc_clk         (noc_clk),
    .core_rst_n      (core_rst_n),
    .noc_rst_n       (noc_rst_n),
    .pe_op_valid     (pe_op_valid),
    .pe_op_data      (pe_op_data),
    .pe_op_credit    (pe_op_credit),
    .pe_wb_valid     (pe_wb_valid),
    .pe_wb_data      (pe_wb_data),
    .pe_wb_ready     (pe_wb_ready),
    .noc_fill_valid  (noc_fill_valid),
    .noc_fill_data   (noc_fill_data),
    .noc_fill_ready  (noc_fill_ready),
    .noc_drain_valid (noc_drain_valid),
    .noc_drain_data  (noc_drain_data),
    .noc_drain_ready (noc_drain_ready),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  cbuf_tb_player player (
    .core_clk        (core_clk),
    .noc_clk         (noc_clk),
    .core_rst_n      (core_rst_n),
    .noc_rst_n       (noc_rst_n),
    .pe_op_valid     (pe_op_valid),
    .pe_op_data      (pe_op_data),
    .pe_op_credit    (pe_op_credit),
    .pe_wb_valid     (pe_wb_valid),
    .pe_wb_data      (pe_wb_data),
    .pe_wb_ready     (pe_wb_ready),
    .noc_fill_valid  (noc_fill_valid),
    .noc_fill_data   (noc_fill_data),
    .noc_fill_ready  (noc_fill_ready),
    .noc_drain_valid (noc_drain_valid),
    .noc_drain_data  (noc_drain_data),
    .noc_drain_ready (noc_drain_ready),
    .done            (done),
    .failures        (failures)
  );

  // ISSUE BUFFER OCCUPANCY
  int occupancy;
  int occupancy_most;
  int credits_fewest;

  initial begin
    depth_failures = 0;
    occupancy_most = 0;
    credits_fewest = 8;
  end

  always @(posedge core_clk) begin
    #(PROBE_SKEW_NS);
    if (core_rst_n && player.checking && !done) begin
      occupancy = int'(dut.u_issue.occupancy);
      if (occupancy > ISSUE_DEPTH) begin
        depth_failures++;
        if (depth_failures <= 10) begin
          $display("%0.3f ns: issue buffer holds %0d windows, more than its depth of %0d", $realtime, occupancy,
                   ISSUE_DEPTH);
        end
      end
      if (occupancy > occupancy_most) begin
        occupancy_most = occupancy;
      end
      if (pe_op_valid && int'(dut.u_issue.credits) < credits_fewest) begin
        credits_fewest = int'(dut.u_issue.credits);
      end
    end
  end

  // VERDICT
  initial begin
    wait (done === 1'b1);
    $display("FIGURE issue_depth %0d", ISSUE_DEPTH);
    $display("FIGURE occupancy_max %0d", occupancy_most);
    $display("FIGURE credits_min_while_sending %0d", credits_fewest);
    if (failures + depth_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures + depth_failures);
    end
    $finish;
  end

endmodule
