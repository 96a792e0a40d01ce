// Issue buffer, operand credits and the operand output register.
module cbuf_issue
  import cbuf_pkg::*;
#(
  parameter int ISSUE_DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [OP_WIDTH-1:0] in_data,
  input  logic                pe_op_credit,
  output logic                pe_op_valid,
  output logic [OP_WIDTH-1:0] pe_op_data,
  output logic [3:0]          occupancy,
  output logic [3:0]          credits
);

  // SEND DECISION
  logic credit_returned;        // pe_op_credit of the last cycle
  logic buffer_empty;
  logic credit_held;
  logic bypass;                 // the incoming window goes straight to the output register
  logic pop;                    // the oldest buffered window goes to the output register
  logic push;
  logic send;

  assign buffer_empty = occupancy == 4'd0;
  assign credit_held = credits != 4'd0;
  assign bypass = in_valid && buffer_empty && credit_held;
  assign pop = !buffer_empty && credit_held;
  assign push = in_valid && !bypass;
  assign send = bypass || pop;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits <= 4'(PE_CREDITS);
      occupancy <= 4'd0;
    end else begin
      credit_returned <= pe_op_credit;
      credits <= credits - 4'(send) + 4'(credit_returned);
      occupancy <= occupancy - 4'(pop) + 4'(push);
    end
  end

  // BUFFER POINTERS
  logic [ISSUE_DEPTH-1:0] write_select;     // one-hot entry that the next push writes
  logic [ISSUE_DEPTH-1:0] read_select;      // one-hot oldest entry

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= ISSUE_DEPTH'(1);
      read_select <= ISSUE_DEPTH'(1);
    end else begin
      if (push) begin
        write_select <= {write_select[ISSUE_DEPTH-2:0], write_select[ISSUE_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[ISSUE_DEPTH-2:0], read_select[ISSUE_DEPTH-1]};
      end
    end
  end

  // BUFFER ENTRIES
  // The output register takes at most one source, and none when nothing is sent, so its data
  // falls to zero with pe_op_valid. The select is an AND-OR because unwritten entries are unknown.
  logic [ISSUE_DEPTH-1:0]               take_entry;
  logic [ISSUE_DEPTH-1:0][OP_WIDTH-1:0] entry_out;
  logic [OP_WIDTH-1:0]                  send_data;

  assign take_entry = read_select & {ISSUE_DEPTH{pop}};

  for (genvar e = 0; e < ISSUE_DEPTH; e++) begin : g_entry
    logic                entry_clk;
    logic [OP_WIDTH-1:0] window;

    cbuf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_select[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      window <= in_data;
    end

    assign entry_out[e] = window & {OP_WIDTH{take_entry[e]}};
  end

  // OPERAND OUTPUT REGISTER
  always_comb begin
    send_data = in_data & {OP_WIDTH{bypass}};
    for (int e = 0; e < ISSUE_DEPTH; e++) begin
      send_data |= entry_out[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_op_valid <= 1'b0;
      pe_op_data <= '0;
    end else begin
      pe_op_valid <= send;
      pe_op_data <= send_data;
    end
  end

  // The launch rule of the stream keeps the buffer from overflowing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && occupancy == 4'(ISSUE_DEPTH)));
    end
  end

endmodule
