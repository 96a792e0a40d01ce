`timescale 1ns/1ps
module cbuf_prefix_close_check (
  input logic       clk,
  input logic       rst_n,
  input logic       open,
  input logic       closed,
  input logic [1:0] prefix_we
);

  string unit;
  int    outputs;
  int    writes;
  int    faults;
  bit    shut;                                     // closed has risen since the output was opened

  // The bench's top and its instance of the design give way to cbuf
  function automatic string unit_of(string path);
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
    unit = unit_of($sformatf("%m"));
    outputs = 0;
    writes = 0;
    faults = 0;
    shut = 1'b0;
  end

  // Sampled at the falling edge, once the registers have settled. A prefix write set up in the
  // cycle in which closed is high lands after the output has closed, where a command accepted on
  // closed could already read the row.
  always @(negedge clk) begin
    if (rst_n !== 1'b1 || open === 1'b1) begin
      shut = 1'b0;
    end else begin
      if (prefix_we !== 2'b00) begin
        writes++;
        if (shut || closed === 1'b1) begin
          faults++;
          $error("prefix close check %s: prefix write set up at %0.3f ns, after the output closed", unit,
                 $realtime);
        end
      end
      if (closed === 1'b1 && !shut) begin
        outputs++;
        shut = 1'b1;
      end
    end
  end

  // The make targets look for this line, so that a bench without the check fails.
  final begin
    $display("prefix close check %s: %0d outputs closed, %0d prefix writes, %0d faults", unit, outputs, writes,
             faults);
  end

endmodule

bind cbuf_compress cbuf_prefix_close_check u_close_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .open      (open),
  .closed    (closed),
  .prefix_we (prefix_we)
);
