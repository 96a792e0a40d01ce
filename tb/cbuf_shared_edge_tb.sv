// Shared clock edges: what a synchronizer model does with a change launched on an edge that both
// clocks share. The clocks start as in the sign-off bench: core_clk from +period_ns, noc_clk at
// 1.25 ns, both low at time 0. At 0.750 ns their rising edges meet every 3.75 ns.
//
// A register in each domain toggles on every edge of its clock, and a cbuf_sync of the other clock
// carries it over. For each change the bench finds E, the first edge of the receiving clock
// strictly after the launch, and checks when q follows: at the edge after E for the plain
// synchronizer (+model=plain), at that edge or the one after for the jittered model
// (+model=jitter). A launch on a shared edge must count as a launch just after it: the receiving
// register samples the value from before the edge, whichever clock the simulator runs first.
// The bench fails if no launch fell on a shared edge.
`timescale 1ns/1ps
module cbuf_shared_edge_tb;

  real  core_period_ns;
  logic core_clk;
  logic noc_clk;
  bit   jitter;
  int   cycles;

  initial begin
    string model;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("BENCH FAIL: no +period_ns");
      $finish;
    end
    if (!$value$plusargs("model=%s", model) || !(model == "plain" || model == "jitter")) begin
      $display("BENCH FAIL: +model must be plain or jitter");
      $finish;
    end
    jitter = model == "jitter";
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2000;
    end
  end

  // CLOCKS, as in the sign-off bench
  initial begin
    core_clk = 1'b0;
    forever #(core_period_ns / 2) core_clk = ~core_clk;
  end

  initial begin
    noc_clk = 1'b0;
    forever #0.625 noc_clk = ~noc_clk;
  end

  // SOURCES AND SYNCHRONIZERS
  // The NoC register toggles on every fourth edge of its clock and the core register on every
  // eighth of its own, so that each change arrives before the next one starts, and launches fall
  // on shared edges and between them.
  logic       noc_toggle = 1'b0;
  logic       core_toggle = 1'b0;
  logic [1:0] noc_count = '0;
  logic [2:0] core_count = '0;
  logic       noc_to_core;
  logic       core_to_noc;

  always_ff @(posedge noc_clk) begin
    noc_count <= noc_count + 1'b1;
    if (noc_count == 0) noc_toggle <= ~noc_toggle;
  end
  always_ff @(posedge core_clk) begin
    core_count <= core_count + 1'b1;
    if (core_count == 0) core_toggle <= ~core_toggle;
  end

  cbuf_sync #(.WIDTH(1)) u_noc_to_core (.clk(core_clk), .d(noc_toggle), .q(noc_to_core));
  cbuf_sync #(.WIDTH(1)) u_core_to_noc (.clk(noc_clk), .d(core_toggle), .q(core_to_noc));

  // EDGE RECORDS
  // Rising edges of each clock are counted, with the time of the latest.
  longint  core_edges = 0;
  longint  noc_edges = 0;
  realtime core_last = -1.0;
  realtime noc_last = -1.0;
  always @(posedge core_clk) begin
    core_edges++;
    core_last = $realtime;
  end
  always @(posedge noc_clk) begin
    noc_edges++;
    noc_last = $realtime;
  end

  int shared = 0;
  int changes = 0;
  int faults = 0;

  // ARRIVALS
  // After a launch, once every process of its time step has run, the receiving clock's count
  // holds every edge up to the launch, a shared one included; E is the edge after those. q must
  // change on edge E + 1 (plain) or E + 1 or E + 2 (jitter): 2 or 3 edges after the count.
  function automatic void judge(string name, longint after, bit on_shared);
    changes++;
    if (on_shared) begin
      shared++;
    end
    if (!(after == 2 || (jitter && after == 3))) begin
      faults++;
      $display("%0.3f ns: %s launched%s, q followed on receiving edge E + %0d", $realtime, name,
               on_shared ? " on a shared edge" : "", after - 1);
    end
  endfunction

  initial forever begin
    logic    value;
    longint  launch_count;
    realtime launch_time;
    bit      on_shared;
    @(noc_toggle);
    value = noc_toggle;
    launch_time = $realtime;
    #0.001;
    on_shared = core_last == launch_time;
    launch_count = core_edges;
    wait (noc_to_core == value);
    judge("noc to core", core_edges - launch_count, on_shared);
  end

  initial forever begin
    logic    value;
    longint  launch_count;
    realtime launch_time;
    bit      on_shared;
    @(core_toggle);
    value = core_toggle;
    launch_time = $realtime;
    #0.001;
    on_shared = noc_last == launch_time;
    launch_count = noc_edges;
    wait (core_to_noc == value);
    judge("core to noc", noc_edges - launch_count, on_shared);
  end

  initial begin
    repeat (cycles) @(posedge noc_clk);
    #2.0;
    $display("shared edges: %0d of %0d launches on an edge of the receiving clock, %0d faults",
             shared, changes, faults);
    if (faults == 0 && shared > 0 && changes > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
