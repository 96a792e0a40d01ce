// Scan shift testbench of the cbuf netlist: shifts a random stream through every chain and measures each chain at scan_out.
`timescale 1ns/1ps
module cbuf_scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam real SAMPLE_NS = 1.0;                 // after the falling edge that changes scan_in
  localparam int  OVERLAP = 64;                    // bits that must agree at the measured delay

  logic core_clk;
  logic noc_clk;
  logic core_rst_n;
  logic noc_rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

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

  cbuf dut (.*);

  // CLOCKS
  // Both clocks run in phase at the shift rate, since no chain crosses between them.
  initial begin
    core_clk = 1'b0;
    noc_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      core_clk = ~core_clk;
      noc_clk = ~noc_clk;
    end
  end

  // SHIFT MODE
  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    core_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    scan_in = '0;
    pe_op_credit = 1'b0;
    pe_wb_valid = 1'b0;
    pe_wb_data = '0;
    noc_fill_valid = 1'b0;
    noc_fill_data = '0;
    noc_drain_ready = 1'b0;
  end

  // EXPECTED CHAINS
  int expected_length [CHAINS];
  logic [8*16-1:0] clock_name [CHAINS];

  initial begin
    string path;
    int file;
    int chain;
    int length;
    logic [8*16-1:0] clock;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("no +chains= file given");
      $display("BENCH FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %0s", path);
      $display("BENCH FAIL");
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      expected_length[index] = -1;
    end
    while ($fscanf(file, "%d %d %s", chain, length, clock) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        expected_length[chain] = length;
        clock_name[chain] = clock;
      end
    end
    $fclose(file);
  end

  // SHIFT AND RECORD
  // The stream is twice the longest chain, so a chain up to about twice its expected
  // length still shows at scan_out.
  logic [CHAINS-1:0] shifted_in [];
  logic [CHAINS-1:0] shifted_out [];

  initial begin
    int longest;
    int cycles;
    int failures;

    #1;
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] < 1) begin
        $display("chain %2d has no expected length", chain);
      end else if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    cycles = 2 * longest + 2 * OVERLAP;
    shifted_in = new[cycles];
    shifted_out = new[cycles];
    void'($urandom(1));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      scan_in = CHAINS'($urandom());
      shifted_in[cycle] = scan_in;
      #(SAMPLE_NS);
      shifted_out[cycle] = scan_out;
    end

    // MEASURE
    // scan_out before rising edge c follows scan_in before rising edge c - length, inverted
    // once by every flop of the chain.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int inverted;
      int expected_inverted;

      measured = -1;
      inverted = 0;
      for (int delay = 0; delay <= cycles - OVERLAP && measured < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          bit agree;
          agree = 1'b1;
          for (int cycle = delay; cycle < cycles && agree; cycle++) begin
            if (shifted_out[cycle][chain] !== (shifted_in[cycle - delay][chain] ^ polarity[0])) begin
              agree = 1'b0;
            end
          end
          if (agree) begin
            measured = delay;
            inverted = polarity;
          end
        end
      end

      expected_inverted = expected_length[chain] % 2;
      if (measured < 0) begin
        $display("chain %2d %0s expected %0d %0s, scan_out follows no delay of scan_in: FAIL", chain,
                 clock_name[chain], expected_length[chain], expected_inverted ? "inverted" : "true");
        failures++;
      end else if (measured != expected_length[chain] || inverted != expected_inverted) begin
        $display("chain %2d %0s expected %0d %0s, measured %0d %0s: FAIL", chain, clock_name[chain],
                 expected_length[chain], expected_inverted ? "inverted" : "true",
                 measured, inverted ? "inverted" : "true");
        failures++;
      end else begin
        $display("chain %2d %0s expected %0d %0s, measured %0d %0s: PASS", chain, clock_name[chain],
                 expected_length[chain], expected_inverted ? "inverted" : "true",
                 measured, inverted ? "inverted" : "true");
      end
    end

    $display("%0d of %0d chains pass after %0d cycles at %0.1f ns", CHAINS - failures, CHAINS, cycles, PERIOD_NS);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
