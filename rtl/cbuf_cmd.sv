// Command unit that parses fill packets, applies the command rules and answers read requests.
module cbuf_cmd
  import cbuf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // FILL FIFO
  input  logic                  fill_valid,
  input  logic [127:0]          fill_data,
  output logic                  fill_ready,
  input  logic                  fill_clearing,

  // DRAIN FIFO
  output logic                  drain_valid,
  output logic [127:0]          drain_data,
  input  logic                  drain_ready,
  input  logic [4:0]            drain_space,
  input  logic                  drain_clearing,

  // STREAM
  output logic                  run_valid,
  output logic                  run_buf,
  output logic [9:0]            run_windows,
  output logic [10:0]           run_passes,
  output logic [9:0]            run_base,
  output logic [1:0]            run_halves,
  input  logic                  run_active,
  input  logic                  run_queued,
  input  logic [1:0]            busy_halves,
  input  logic [1:0]            busy_buffers,

  // LAYER AND DICTIONARIES
  output logic [4:0]            step0 [DECODE_LANES],   // one copy for each decode lane
  output logic [4:0]            step1 [DECODE_LANES],
  output logic [6:0]            threshold,
  output logic [DICT_WIDTH-1:0] dict0,
  output logic [DICT_WIDTH-1:0] dict1,

  // MEMORY ACCESS
  output logic [8:0]            address,        // pair, entry, line or prefix row
  output logic [127:0]          write_data,
  output logic                  index_we,
  output logic                  base_we,
  output logic                  delta_we,
  output logic [1:0]            prefix_ce,
  output logic [1:0]            prefix_we,
  output logic [1:0]            line_ce,
  output logic [1:0]            line_we,
  input  logic [63:0]           prefix_rdata0,
  input  logic [63:0]           prefix_rdata1,
  input  logic [127:0]          line_rdata0,
  input  logic [127:0]          line_rdata1,

  // OUTPUT
  output logic                  open,
  output logic                  open_buf,
  output logic [9:0]            open_count,
  input  logic                  closed,
  input  logic                  overflow,
  input  logic [9:0]            stored_windows,
  input  logic [8:0]            end_line,
  input  logic [4:0]            end_nibble
);

  typedef enum logic [2:0] {
    HEADER,
    CHECK,
    MULTIPLY,
    DECIDE,
    WAIT,
    WRITE,
    DISCARD,
    RESPOND
  } state_t;

  typedef enum logic [1:0] {
    BEAT_HEADER,
    BEAT_STATUS,
    BEAT_PREFIX,
    BEAT_LINE
  } beat_t;

  state_t state;
  logic   clearing;                     // a FIFO side is being cleared after a reset
  logic   take;                         // a fill beat moves in this cycle

  assign clearing = fill_clearing || drain_clearing;
  assign fill_ready = (state == HEADER && !clearing) || state == WRITE || state == DISCARD;
  assign take = fill_valid && fill_ready;

  // HEADER REGISTER
  logic        header_clk;
  logic [3:0]  opcode;
  logic [3:0]  target;
  logic [11:0] start;                   // address field
  logic [11:0] count;                   // payload beats
  logic [47:0] operand;                 // header bits 79:32

  cbuf_clock_gate u_gate_header (
    .clk       (clk),
    .enable    (take && state == HEADER),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    opcode <= fill_data[3:0];
    target <= fill_data[7:4];
    start <= fill_data[19:8];
    count <= fill_data[31:20];
    operand <= fill_data[79:32];
  end

  // OPERAND FIELDS
  logic        buffer;
  logic [9:0]  open_windows;
  logic [9:0]  windows;
  logic [10:0] passes;
  logic [9:0]  base;
  logic [8:0]  read_count;
  logic [2:0]  kind [3];

  assign buffer = target[0];
  assign open_windows = operand[9:0];
  assign windows = operand[9:0];
  assign passes = operand[26:16];
  assign base = operand[41:32];
  assign read_count = operand[8:0];

  for (genvar e = 0; e < 3; e++) begin : g_kind
    assign kind[e] = operand[16*e +: 3];
  end

  // REJECTION CHECKS
  logic        output_open;
  logic        open_buffer;             // the open buffer, or the last one opened
  logic        read_op;
  logic        buffer_op;
  logic        target_bad;
  logic        beats_bad;
  logic        kind_bad;
  logic [11:0] length;
  logic [12:0] span;
  logic        reject_early;
  logic        reject_next;
  logic [1:0]  write_halves;            // index halves that a WRITE_INDEX writes
  logic [10:0] rows_left;               // index rows from the run's base to the end
  logic [9:0]  rows_below_upper;        // index rows from the run's base to half 1

  assign read_op = opcode == OP_READ_LINES || opcode == OP_READ_PREFIX || opcode == OP_READ_STATUS;
  assign buffer_op = opcode inside {OP_WRITE_LINES, OP_WRITE_PREFIX, OP_SET_DICT, OP_OPEN_OUTPUT, OP_RUN,
                                    OP_READ_LINES, OP_READ_PREFIX};
  assign target_bad = buffer_op && (target > 4'd1 || (output_open && buffer == open_buffer));
  assign beats_bad = count != 12'd0;
  assign kind_bad = kind[0] > KIND_HIGH4 || kind[1] > KIND_HIGH4 || kind[2] > KIND_HIGH4;
  assign length = (opcode == OP_READ_LINES || opcode == OP_READ_PREFIX) ? 12'(read_count) : count;
  assign span = 13'(start) + 13'(length);

  always_comb begin
    case (opcode)
      OP_WRITE_INDEX: reject_next = count == 12'd0 || span > 13'd512;
      OP_WRITE_BASE: reject_next = count == 12'd0 || span > 13'd256;
      OP_WRITE_DELTA: reject_next = count == 12'd0 || span > 13'd64;
      OP_WRITE_LINES, OP_WRITE_PREFIX: reject_next = target_bad || count == 12'd0 || span > 13'd256;
      OP_SET_LAYER: reject_next = beats_bad;
      OP_SET_DICT: reject_next = target_bad || beats_bad || kind_bad;
      OP_OPEN_OUTPUT: reject_next = target_bad || beats_bad || open_windows == 10'd0 || open_windows > 10'd512;
      OP_RUN: reject_next = target_bad || beats_bad || windows == 10'd0 || windows > 10'd512 ||
                            passes == 11'd0 || passes > 11'd1024;
      OP_READ_LINES, OP_READ_PREFIX: reject_next = target_bad || beats_bad || read_count == 9'd0 || span > 13'd256;
      OP_READ_STATUS: reject_next = beats_bad;
      default: reject_next = 1'b1;
    endcase
  end

  // CONFIGURATION REGISTER CLOCKS
  // On the 1.333 GHz grade the registers that load once a packet take gated clocks, because
  // they hold through a stream and would otherwise take every edge.
  logic check_clk;
  logic multiply_clk;
  logic layer_clk;
  logic dict_clk;
  logic run_clk;
  logic beat_clk;

  always_ff @(posedge check_clk) begin
    if (state == CHECK) begin
      reject_early <= reject_next;
      write_halves <= {span > 13'd256, start < 12'd256};
      rows_left <= 11'd1024 - 11'(base);
      rows_below_upper <= 10'd512 - base;
    end
  end

  // RUN RANGE
  // RUN packets form P * W by shift and add, one bit of P a cycle, and leave MULTIPLY once
  // no bit is left. Only products up to 1024 matter, so the sum is 11 bits wide and any
  // larger value is kept as a sticky flag.
  logic [10:0] product;
  logic        product_over;            // P * W is 2048 or more
  logic [10:0] addend;                  // windows, shifted to the weight of the next bit of passes
  logic        addend_over;
  logic [10:0] multiplier;              // bits of passes still to add
  logic [11:0] sum;
  logic        reject;
  logic        run_upper;               // the run reads rows in half 1

  assign sum = 12'(product) + 12'(addend);

  always_ff @(posedge multiply_clk) begin
    if (state == CHECK) begin
      product <= 11'd0;
      product_over <= 1'b0;
      addend <= 11'(windows);
      addend_over <= 1'b0;
      multiplier <= passes;
    end else if (state == MULTIPLY) begin
      if (multiplier[0]) begin
        product <= sum[10:0];
        product_over <= product_over || addend_over || sum[11];
      end
      addend <= addend << 1;
      addend_over <= addend_over || addend[10];
      multiplier <= multiplier >> 1;
    end
  end

  assign reject = reject_early || (opcode == OP_RUN && (product_over || product > rows_left));
  assign run_upper = base[9] || product_over || product > 11'(rows_below_upper);

  // WAIT CONDITIONS
  logic any_run;
  logic target_busy;
  logic blocked;

  assign any_run = run_active || run_queued;
  assign target_busy = busy_buffers[buffer];

  always_comb begin
    case (opcode)
      OP_WRITE_INDEX: blocked = (write_halves & busy_halves) != 2'b00;
      OP_WRITE_BASE, OP_WRITE_DELTA, OP_SET_LAYER: blocked = any_run;
      OP_WRITE_LINES, OP_WRITE_PREFIX, OP_SET_DICT, OP_READ_LINES, OP_READ_PREFIX: blocked = target_busy;
      OP_OPEN_OUTPUT: blocked = target_busy || output_open;
      OP_RUN: blocked = run_active && run_queued;
      default: blocked = 1'b0;
    endcase
  end

  // PACKET STATE
  // A NoC side reset drops a packet whose payload is still to come and any response, since
  // the NoC that would send or take the rest was reset. A packet already whole still runs.
  logic        execute;
  logic        drop;
  logic        issue;                   // a response beat is issued in this cycle
  logic        header_sent;
  logic [11:0] remaining;               // payload beats to take, or data beats to issue

  assign execute = state == WAIT && !blocked;
  assign drop = clearing && (state == WRITE || state == DISCARD || state == RESPOND ||
                             (state inside {CHECK, MULTIPLY, DECIDE, WAIT} && (count != 12'd0 || read_op)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
    end else if (drop) begin
      state <= HEADER;
    end else begin
      case (state)
        HEADER: begin
          if (take) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= opcode == OP_RUN ? MULTIPLY : DECIDE;
        end
        MULTIPLY: begin
          if (multiplier[10:1] == 10'd0) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (!reject) begin
            state <= WAIT;
          end else if (count != 12'd0) begin
            state <= DISCARD;
          end else begin
            state <= HEADER;
          end
        end
        WAIT: begin
          if (execute) begin
            if (read_op) begin
              state <= RESPOND;
            end else if (count != 12'd0) begin
              state <= WRITE;
            end else begin
              state <= HEADER;
            end
          end
        end
        WRITE, DISCARD: begin
          if (take && remaining == 12'd1) begin
            state <= HEADER;
          end
        end
        RESPOND: begin
          if (issue && header_sent && remaining == 12'd1) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      remaining <= count;
    end else if (execute) begin
      remaining <= opcode == OP_READ_STATUS ? 12'd1 : (read_op ? 12'(read_count) : count);
    end else if (take && state != HEADER) begin
      remaining <= remaining - 12'd1;
    end else if (issue && header_sent) begin
      remaining <= remaining - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      header_sent <= 1'b0;
    end else if (issue) begin
      header_sent <= 1'b1;
    end
  end

  // MEMORY ACCESS
  logic       write_beat;
  logic       read_beat;                // a memory read of a response is issued
  logic [8:0] next_address;
  logic       write_clk;

  assign write_beat = take && state == WRITE;
  assign read_beat = issue && header_sent && opcode != OP_READ_STATUS;

  always_ff @(posedge beat_clk) begin
    if (execute) begin
      next_address <= start[8:0];
    end else if (write_beat || read_beat) begin
      next_address <= next_address + 9'd1;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (write_beat || read_beat) begin
      address <= next_address;
    end
  end

  cbuf_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (write_beat),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_we <= 1'b0;
      base_we <= 1'b0;
      delta_we <= 1'b0;
      prefix_ce <= 2'b00;
      prefix_we <= 2'b00;
      line_ce <= 2'b00;
      line_we <= 2'b00;
    end else begin
      index_we <= write_beat && opcode == OP_WRITE_INDEX;
      base_we <= write_beat && opcode == OP_WRITE_BASE;
      delta_we <= write_beat && opcode == OP_WRITE_DELTA;
      for (int b = 0; b < 2; b++) begin
        prefix_we[b] <= write_beat && opcode == OP_WRITE_PREFIX && buffer == 1'(b);
        line_we[b] <= write_beat && opcode == OP_WRITE_LINES && buffer == 1'(b);
        prefix_ce[b] <= (write_beat || read_beat) && (opcode == OP_WRITE_PREFIX || opcode == OP_READ_PREFIX) &&
                        buffer == 1'(b);
        line_ce[b] <= (write_beat || read_beat) && (opcode == OP_WRITE_LINES || opcode == OP_READ_LINES) &&
                      buffer == 1'(b);
      end
    end
  end

  // CONFIGURATION REGISTER GATES
  generate
    if (cbuf_grade::BANK_GATES) begin : g_bank_gates
      cbuf_clock_gate u_gate_check (
        .clk       (clk),
        .enable    (state == CHECK),
        .scan_en   (scan_en),
        .gated_clk (check_clk)
      );

      cbuf_clock_gate u_gate_multiply (
        .clk       (clk),
        .enable    (state == CHECK || state == MULTIPLY),
        .scan_en   (scan_en),
        .gated_clk (multiply_clk)
      );

      // The layer and dictionary registers also open for the synchronous reset
      cbuf_clock_gate u_gate_layer (
        .clk       (clk),
        .enable    (!rst_n || (execute && opcode == OP_SET_LAYER)),
        .scan_en   (scan_en),
        .gated_clk (layer_clk)
      );

      cbuf_clock_gate u_gate_dict (
        .clk       (clk),
        .enable    (!rst_n || (execute && opcode == OP_SET_DICT)),
        .scan_en   (scan_en),
        .gated_clk (dict_clk)
      );

      cbuf_clock_gate u_gate_run (
        .clk       (clk),
        .enable    (state == DECIDE || execute),
        .scan_en   (scan_en),
        .gated_clk (run_clk)
      );

      cbuf_clock_gate u_gate_beat (
        .clk       (clk),
        .enable    (execute || write_beat || read_beat),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
      );
    end else begin : g_bank_clock
      assign check_clk = clk;
      assign multiply_clk = clk;
      assign layer_clk = clk;
      assign dict_clk = clk;
      assign run_clk = clk;
      assign beat_clk = clk;
    end
  endgenerate

  // LAYER AND DICTIONARY REGISTERS
  // Each decode lane gets its own copy of the step terms, which fan out to every weight
  // of the lane.
  for (genvar L = 0; L < DECODE_LANES; L++) begin : g_step
    always_ff @(posedge layer_clk) begin
      if (!rst_n) begin
        step0[L] <= 5'd0;
        step1[L] <= 5'd0;
      end else if (execute && opcode == OP_SET_LAYER) begin
        step0[L] <= operand[4:0];
        step1[L] <= operand[12:8];
      end
    end
  end

  always_ff @(posedge layer_clk) begin
    if (!rst_n) begin
      threshold <= 7'd0;
    end else if (execute && opcode == OP_SET_LAYER) begin
      threshold <= operand[22:16];
    end
  end

  logic [DICT_WIDTH-1:0] dict_next;

  for (genvar e = 0; e < 3; e++) begin : g_entry
    assign dict_next[11*e +: 11] = {operand[16*e+8 +: 8], kind[e]};
  end

  always_ff @(posedge dict_clk) begin
    if (!rst_n) begin
      dict0 <= '0;
      dict1 <= '0;
    end else if (execute && opcode == OP_SET_DICT) begin
      if (buffer) begin
        dict1 <= dict_next;
      end else begin
        dict0 <= dict_next;
      end
    end
  end

  // RUNS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else begin
      run_valid <= execute && opcode == OP_RUN;
    end
  end

  always_ff @(posedge run_clk) begin
    if (state == DECIDE) begin
      run_halves <= {run_upper, !base[9]};
    end
    if (execute) begin
      run_buf <= buffer;
      run_windows <= windows;
      run_passes <= passes;
      run_base <= base;
    end
  end

  // OUTPUT BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      output_open <= 1'b0;
      open_buffer <= 1'b0;
    end else begin
      open <= execute && opcode == OP_OPEN_OUTPUT;
      if (execute && opcode == OP_OPEN_OUTPUT) begin
        output_open <= 1'b1;
        open_buffer <= buffer;
      end else if (closed) begin
        output_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge run_clk) begin
    if (execute) begin
      open_buf <= buffer;
      open_count <= open_windows;
    end
  end

  // RESPONSE PIPELINE
  // A beat is issued only when the drain FIFO has room for it behind every beat already in
  // the pipeline, because memory read data is valid only in the cycle after the read.
  logic [3:0] pending;                  // beats issued and not yet written into the drain FIFO
  logic       read_valid;               // issue stage: memory read or register beat
  beat_t      read_kind;
  logic       read_buf;
  logic       read_clear;
  logic       data_valid;               // read data stage
  beat_t      data_kind;
  logic       data_buf;
  logic       data_clear;
  beat_t      issue_kind;

  assign issue = state == RESPOND && !clearing && drain_space > 5'(pending);

  always_comb begin
    if (!header_sent) begin
      issue_kind = BEAT_HEADER;
    end else if (opcode == OP_READ_STATUS) begin
      issue_kind = BEAT_STATUS;
    end else if (opcode == OP_READ_PREFIX) begin
      issue_kind = BEAT_PREFIX;
    end else begin
      issue_kind = BEAT_LINE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      pending <= 4'd0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      pending <= pending + 4'(issue) - 4'(drain_valid && drain_ready);
      read_valid <= issue;
      data_valid <= read_valid;
    end
  end

  // The beat kind and buffer have a reset so that the response select is never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_kind <= BEAT_HEADER;
      read_buf <= 1'b0;
      data_kind <= BEAT_HEADER;
      data_buf <= 1'b0;
    end else begin
      if (issue) begin
        read_kind <= issue_kind;
        read_buf <= buffer;
      end
      if (read_valid) begin
        data_kind <= read_kind;
        data_buf <= read_buf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_clear <= target[0];
    end
    if (read_valid) begin
      data_clear <= read_clear;
    end
  end

  // STATUS
  logic         error_flag;
  logic         overflow_flag;
  logic         status_clear;
  logic [127:0] status_word;

  assign status_clear = data_valid && data_kind == BEAT_STATUS && data_clear;

  always_comb begin
    status_word = '0;
    status_word[0] = error_flag;
    status_word[1] = overflow_flag;
    status_word[2] = output_open;
    status_word[3] = open_buffer;
    status_word[4] = run_active;
    status_word[5] = run_queued;
    status_word[25:16] = stored_windows;
    status_word[40:32] = end_line;
    status_word[52:48] = end_nibble;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      if (state == DECIDE && reject && !drop) begin
        error_flag <= 1'b1;
      end else if (status_clear) begin
        error_flag <= 1'b0;
      end
      if (overflow) begin
        overflow_flag <= 1'b1;
      end else if (status_clear) begin
        overflow_flag <= 1'b0;
      end
    end
  end

  // RESPONSE REGISTER
  logic [127:0] response;
  logic [11:0]  response_count;
  logic         response_clk;

  assign response_count = opcode == OP_READ_STATUS ? 12'd1 : 12'(read_count);

  always_comb begin
    case (data_kind)
      BEAT_HEADER: response = {96'd0, response_count, start, target, opcode};
      BEAT_STATUS: response = status_word;
      BEAT_PREFIX: response = {64'd0, data_buf ? prefix_rdata1 : prefix_rdata0};
      default: response = data_buf ? line_rdata1 : line_rdata0;
    endcase
  end

  cbuf_clock_gate u_gate_response (
    .clk       (clk),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    drain_data <= response;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      drain_valid <= 1'b0;
    end else if (data_valid) begin
      drain_valid <= 1'b1;
    end else if (drain_ready) begin
      drain_valid <= 1'b0;
    end
  end

  // The room check means the drain FIFO always takes a beat in the cycle it is offered
  always_ff @(posedge clk) begin
    if (rst_n && !clearing) begin
      assert (!(drain_valid && !drain_ready));
    end
  end

endmodule
