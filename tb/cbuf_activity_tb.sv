// Sign-off bench under a top that records the activity of the design under test for power.
`timescale 1ns/1ps
module cbuf_activity_tb;

  cbuf_tb bench ();

  string vcd;

  initial begin
    if ($value$plusargs("vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
