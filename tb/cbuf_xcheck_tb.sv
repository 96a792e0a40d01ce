// Four-state testbench of cbuf: plays a short case from reset and checks that no control output is unknown.
`timescale 1ns/1ps
module cbuf_xcheck_tb;

  localparam real PROBE_SKEW_NS = 0.045;           // after every input change of the player

  real    core_period_ns;
  logic   core_clk;
  logic   noc_clk;
  logic   core_rst_n;
  logic   noc_rst_n;
  logic   done;
  int     failures;                                // the player's
  int     unknown_failures;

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

  cbuf dut (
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

  // UNKNOWN OUTPUTS
  // The player holds both resets low from time 0, so the reset has acted from the first rising edge of each
  // clock on, and every cycle from there is checked.
  longint core_cycles;
  longint noc_cycles;

  initial begin
    unknown_failures = 0;
    core_cycles = 0;
    noc_cycles = 0;
  end

  task automatic unknown(input string text);
    unknown_failures++;
    if (unknown_failures <= 20) begin
      $display("%0.3f ns: %s is unknown", $realtime, text);
    end
  endtask

  always @(posedge core_clk) begin
    #(PROBE_SKEW_NS);
    if (!done) begin
      core_cycles++;
      if ($isunknown(pe_op_valid)) begin
        unknown("pe_op_valid");
      end else if (pe_op_valid && $isunknown(pe_op_data)) begin
        unknown("pe_op_data with pe_op_valid high");
      end
      if ($isunknown(pe_wb_ready)) begin
        unknown("pe_wb_ready");
      end
      if ($isunknown(scan_out)) begin
        unknown("scan_out");
      end
    end
  end

  always @(posedge noc_clk) begin
    #(PROBE_SKEW_NS);
    if (!done) begin
      noc_cycles++;
      if ($isunknown(noc_fill_ready)) begin
        unknown("noc_fill_ready");
      end
      if ($isunknown(noc_drain_valid)) begin
        unknown("noc_drain_valid");
      end else if (noc_drain_valid && $isunknown(noc_drain_data)) begin
        unknown("noc_drain_data with noc_drain_valid high");
      end
    end
  end

  // VERDICT
  initial begin
    wait (done === 1'b1);
    $display("checked %0d core cycles and %0d NoC cycles for unknown outputs", core_cycles, noc_cycles);
    if (failures + unknown_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures + unknown_failures);
    end
    $finish;
  end

endmodule
