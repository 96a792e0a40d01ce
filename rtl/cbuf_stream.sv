// Stream controller that walks the windows and passes of each run and launches them in order.
module cbuf_stream
  import cbuf_pkg::*;
#(
  parameter int ISSUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // RUNS
  input  logic        run_valid,
  input  logic        run_buf,
  input  logic [9:0]  run_windows,
  input  logic [10:0] run_passes,
  input  logic [9:0]  run_base,
  input  logic [1:0]  run_halves,
  output logic        run_active,
  output logic        run_queued,
  output logic [1:0]  busy_halves,      // index halves that the active or queued run reads
  output logic [1:0]  busy_buffers,     // input buffers of the active and queued run

  // DECOMPRESSOR
  output logic        prime,
  output logic        prime_buf,
  input  logic        launch_ready,
  output logic        launch,
  output logic        launch_buf,
  output logic [8:0]  launch_window,

  // WEIGHT PATH
  output logic        index_valid,
  output logic [9:0]  index_row,
  output logic        lane_valid,
  output logic        mask_valid,
  output logic        mask_marker,
  input  logic        mask_out_valid,
  input  logic        mask_out_drop,
  input  logic        act_valid,

  // ISSUE
  input  logic [3:0]  occupancy,
  input  logic [3:0]  credits,
  input  logic        pe_op_credit
);

  // Tag stages from the launch (stage 0) to the index read, the lanes, the mask stage and the
  // cycle in which the mask-and-issue register holds the window.
  localparam int INDEX_STAGE = DECOMP_LATENCY - 3;
  localparam int LANE_STAGE = INDEX_STAGE + 1;
  localparam int MASK_STAGE = INDEX_STAGE + 3;
  localparam int LEAVE_STAGE = INDEX_STAGE + 4;

  // RUN SLOTS
  typedef enum logic [1:0] {
    IDLE,
    PRIME,
    STREAM,
    DRAIN
  } state_t;

  state_t      state;
  logic        retire;                  // the active run's last marker is in the mask-and-issue register
  logic        promote;
  logic        take_incoming;

  logic        active_buf;
  logic [8:0]  active_last_window;
  logic [9:0]  active_last_pass;
  logic [1:0]  active_halves;

  logic        queued_buf;
  logic [8:0]  queued_last_window;
  logic [9:0]  queued_last_pass;
  logic [9:0]  queued_base;
  logic [1:0]  queued_halves;

  logic [8:0]  incoming_last_window;
  logic [9:0]  incoming_last_pass;

  assign run_active = state != IDLE;
  assign busy_halves = (run_active ? active_halves : 2'b00) | (run_queued ? queued_halves : 2'b00);
  assign busy_buffers[0] = (run_active && !active_buf) || (run_queued && !queued_buf);
  assign busy_buffers[1] = (run_active && active_buf) || (run_queued && queued_buf);

  assign incoming_last_window = 9'(run_windows - 10'd1);
  assign incoming_last_pass = 10'(run_passes - 11'd1);

  // The queued run moves up when the active one retires, and a run that arrives with no run
  // ahead of it goes straight to the active slot.
  assign promote = retire && run_queued;
  assign take_incoming = run_valid && (state == IDLE || (retire && !run_queued));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_queued <= 1'b0;
    end else if (run_valid && !take_incoming) begin
      run_queued <= 1'b1;
    end else if (promote) begin
      run_queued <= 1'b0;
    end
  end

  // RUN FIELD CLOCK
  // On the 1.333 GHz grade the queued and active run fields take a gated clock, because they
  // load once a run.
  logic run_clk;

  generate
    if (cbuf_grade::BANK_GATES) begin : g_bank_gates
      cbuf_clock_gate u_gate_run (
        .clk       (clk),
        .enable    (run_valid || promote),
        .scan_en   (scan_en),
        .gated_clk (run_clk)
      );
    end else begin : g_bank_clock
      assign run_clk = clk;
    end
  endgenerate

  always_ff @(posedge run_clk) begin
    if (run_valid && !take_incoming) begin
      queued_buf <= run_buf;
      queued_last_window <= incoming_last_window;
      queued_last_pass <= incoming_last_pass;
      queued_base <= run_base;
      queued_halves <= run_halves;
    end
  end

  // LAUNCH RULE
  // The rule is evaluated one cycle before the launch register. In that cycle the window in
  // the mask-and-issue register enters O or spends a credit, which leaves O + F - K as it is,
  // while a dropped window leaves F and a credit returned in the last cycle joins K. Those two
  // are counted here in advance, so that the registered launch keeps one window a cycle.
  logic [4:0] in_flight;                // F: launched before this cycle, not yet out of the mask-and-issue register
  logic       credit_returned;          // pe_op_credit of the last cycle, as the issue unit counts it
  logic [5:0] demand;
  logic [5:0] supply;
  logic       room;
  logic       stage_window [LEAVE_STAGE+1];
  logic       stage_marker [LEAVE_STAGE+1];
  logic       launched;                 // a window or marker is in the launch register
  logic       marker_due;               // the last window of a pass is launched and its marker is next
  logic       go;

  assign launched = stage_window[0] || stage_marker[0];
  assign demand = 6'(occupancy) + 6'(in_flight) + 6'(launched) + 6'd1;
  assign supply = 6'(ISSUE_DEPTH) + 6'(credits) + 6'(mask_out_drop) + 6'(credit_returned);
  assign room = demand <= supply;
  assign go = state == STREAM && room && (marker_due || launch_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      in_flight <= 5'd0;
    end else begin
      credit_returned <= pe_op_credit;
      in_flight <= in_flight + 5'(launched) - 5'(mask_out_valid || mask_out_drop);
    end
  end

  // WINDOW AND PASS WALK
  logic [8:0] window;
  logic [9:0] pass;
  logic [9:0] row;
  logic       last_window;
  logic       last_pass;

  assign last_window = window == active_last_window;
  assign last_pass = pass == active_last_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      prime <= 1'b0;
    end else begin
      prime <= promote || take_incoming;
      case (state)
        IDLE: begin
          if (take_incoming) begin
            state <= PRIME;
          end
        end
        PRIME: begin
          state <= STREAM;
        end
        STREAM: begin
          if (go && marker_due && last_pass) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (promote || take_incoming) begin
            state <= PRIME;
          end else if (retire) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge run_clk) begin
    if (promote) begin
      active_buf <= queued_buf;
      active_last_window <= queued_last_window;
      active_last_pass <= queued_last_pass;
      active_halves <= queued_halves;
    end else if (take_incoming) begin
      active_buf <= run_buf;
      active_last_window <= incoming_last_window;
      active_last_pass <= incoming_last_pass;
      active_halves <= run_halves;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_due <= 1'b0;
    end else if (promote || take_incoming) begin
      marker_due <= 1'b0;
    end else if (go) begin
      marker_due <= !marker_due && last_window;
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      window <= 9'd0;
      pass <= 10'd0;
      row <= queued_base;
    end else if (take_incoming) begin
      window <= 9'd0;
      pass <= 10'd0;
      row <= run_base;
    end else if (go) begin
      if (marker_due) begin
        pass <= pass + 10'd1;
      end else begin
        window <= last_window ? 9'd0 : window + 9'd1;
        row <= row + 10'd1;
      end
    end
  end

  // PRIME
  always_ff @(posedge clk) begin
    prime_buf <= promote ? queued_buf : run_buf;
  end

  // TAG PIPELINE
  logic       stage_last [LEAVE_STAGE+1];       // the run's last marker
  logic [9:0] stage_row [INDEX_STAGE+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s <= LEAVE_STAGE; s++) begin
        stage_window[s] <= 1'b0;
        stage_marker[s] <= 1'b0;
      end
    end else begin
      stage_window[0] <= go && !marker_due;
      stage_marker[0] <= go && marker_due;
      for (int s = 1; s <= LEAVE_STAGE; s++) begin
        stage_window[s] <= stage_window[s-1];
        stage_marker[s] <= stage_marker[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_last[0] <= last_pass;
    stage_row[0] <= row;
    launch_window <= window;
    launch_buf <= active_buf;
    for (int s = 1; s <= LEAVE_STAGE; s++) begin
      stage_last[s] <= stage_last[s-1];
    end
    for (int s = 1; s <= INDEX_STAGE; s++) begin
      stage_row[s] <= stage_row[s-1];
    end
  end

  assign launch = stage_window[0];
  assign index_valid = stage_window[INDEX_STAGE];
  assign index_row = stage_row[INDEX_STAGE];
  assign lane_valid = stage_window[LANE_STAGE];
  assign mask_valid = stage_window[MASK_STAGE] || stage_marker[MASK_STAGE];
  assign mask_marker = stage_marker[MASK_STAGE];
  assign retire = stage_marker[LEAVE_STAGE] && stage_last[LEAVE_STAGE];

  // Activations must reach the mask stage together with the weights of their window
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (act_valid == stage_window[MASK_STAGE]);
    end
  end

endmodule
