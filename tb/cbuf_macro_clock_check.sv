`timescale 1ns/1ps
module cbuf_macro_clock_check (
  input logic clk,
  input logic scan_en,
  input logic ce,
  input logic macro_clk                            // the macro's clock pin
);

  string  memory;
  longint cycles;
  longint selects;
  longint edges;
  int     faults;

  // SELECT WINDOW
  bit     window_given;
  real    window_from_ns;
  real    window_to_ns;
  longint window_cycles;
  longint window_selects;

  // CURRENT CYCLE
  // A cycle runs from one falling edge of clk to the next. The select is sampled at its start,
  // once the registers behind ce have settled, and the cycle then holds one rising edge of clk,
  // so no edge of the gated clock races the sample.
  bit      started;                                // a known select has been sampled
  logic    select;
  logic    select_at_rise;
  int      rises;
  realtime rise_time;
  realtime fall_time;
  int      pulses;
  realtime pulse_time;
  bit      clock_unknown;
  realtime unknown_time;
  logic    last_macro_clk;

  // The bench's top and its instance of the design give way to cbuf
  function automatic string memory_of(string path);
    int dots[$];
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        dots.push_back(i);
      end
    end
    if (dots.size() < 3) begin
      return path;
    end
    return {"cbuf", path.substr(dots[1], dots[dots.size() - 1] - 1)};
  endfunction

  initial begin
    memory = memory_of($sformatf("%m"));
    cycles = 0;
    selects = 0;
    edges = 0;
    faults = 0;
    window_cycles = 0;
    window_selects = 0;
    window_given = $value$plusargs("select_from_ns=%f", window_from_ns);
    if ($value$plusargs("select_to_ns=%f", window_to_ns) != window_given) begin
      faults++;
      $error("macro clock check %s: +select_from_ns and +select_to_ns must be given together", memory);
    end else if (window_given && window_to_ns <= window_from_ns) begin
      faults++;
      $error("macro clock check %s: the select window from %0.3f to %0.3f ns is empty", memory, window_from_ns,
             window_to_ns);
    end
    started = 1'b0;
    select = 1'bx;
    last_macro_clk = macro_clk;
    clear_cycle();
  end

  function automatic void clear_cycle();
    rises = 0;
    pulses = 0;
    clock_unknown = 1'b0;
    select_at_rise = select;
  endfunction

  function automatic void fault(string text);
    faults++;
    $error("macro clock check %s: %s", memory, text);
  endfunction

  // CLOSE A CYCLE
  function automatic void close_cycle();
    cycles++;
    edges += longint'(pulses);
    if (select === 1'b1) begin
      selects++;
    end
    if (window_given && rises == 1 && rise_time >= window_from_ns && rise_time < window_to_ns) begin
      window_cycles++;
      if (select === 1'b1) begin
        window_selects++;
      end
    end

    if (rises != 1) begin
      fault($sformatf("%0d rising edges of clk between the falling edges at %0.3f and %0.3f ns", rises, fall_time,
                      $realtime));
    end else if (select_at_rise !== select) begin
      fault($sformatf("select moved from %b to %b while clk was low, before the rising edge at %0.3f ns", select,
                      select_at_rise, rise_time));
    end else if ($isunknown(select)) begin
      return;
    end else if (clock_unknown) begin
      fault($sformatf("macro clock unknown at %0.3f ns in the cycle at %0.3f ns", unknown_time, rise_time));
    end else if (select === 1'b1 && pulses == 0) begin
      fault($sformatf("no macro clock edge in the selected cycle at %0.3f ns", rise_time));
    end else if (select === 1'b0 && pulses > 0) begin
      fault($sformatf("macro clock edge at %0.3f ns in the unselected cycle at %0.3f ns", pulse_time, rise_time));
    end else if (pulses > 1) begin
      fault($sformatf("%0d macro clock edges in the selected cycle at %0.3f ns", pulses, rise_time));
    end else if (pulses == 1 && pulse_time != rise_time) begin
      fault($sformatf("macro clock edge at %0.3f ns off the rising edge of clk at %0.3f ns", pulse_time, rise_time));
    end
  endfunction

  // FALLING EDGES
  // Cycles count from the first falling edge at which ce and scan_en are known, which in a
  // four-state run is the first one after the reset has acted. From there an unknown select or
  // gated clock is a fault.
  always @(negedge clk) begin
    if (started) begin
      close_cycle();
    end
    select = ce | scan_en;
    if (!started && !$isunknown(select)) begin
      started = 1'b1;
    end else if (started && $isunknown(select)) begin
      fault($sformatf("select unknown at the falling edge at %0.3f ns (ce %b, scan_en %b)", $realtime, ce, scan_en));
    end
    clear_cycle();
    fall_time = $realtime;
  end

  // Read before the registers behind ce take the edge
  always @(posedge clk) begin
    rises++;
    rise_time = $realtime;
    select_at_rise = ce | scan_en;
  end

  // GATED CLOCK
  always @(macro_clk) begin
    if ($isunknown(macro_clk)) begin
      if (!clock_unknown) begin
        unknown_time = $realtime;
      end
      clock_unknown = 1'b1;
    end else if (macro_clk === 1'b1 && last_macro_clk === 1'b0) begin
      pulses++;
      pulse_time = $realtime;
    end
    last_macro_clk = macro_clk;
  end

  // The make targets look for these lines, so that a bench without the check fails.
  final begin
    $display("macro clock check %s: %0d cycles, %0d selects, %0d edges, %0d faults", memory, cycles, selects, edges,
             faults);
    if (window_given) begin
      $display("macro selects %s from %0.3f to %0.3f ns: %0d of %0d cycles", memory, window_from_ns, window_to_ns,
               window_selects, window_cycles);
    end
  end

endmodule

bind cbuf_sram_256x64 cbuf_macro_clock_check u_clock_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .ce        (ce),
  .macro_clk (u_macro.clk)
);

bind cbuf_sram_256x32 cbuf_macro_clock_check u_clock_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .ce        (ce),
  .macro_clk (u_macro.clk)
);

bind cbuf_sram_64x21 cbuf_macro_clock_check u_clock_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .ce        (ce),
  .macro_clk (u_macro.clk)
);
