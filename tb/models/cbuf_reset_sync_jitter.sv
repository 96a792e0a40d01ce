// Reset synchronizer whose every release reaches rst_n after two or three clock edges, drawn at random.
module cbuf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [2:0]  stages;
  logic        third;                   // the next release takes a third edge
  int unsigned state;

  // SEED
  // Each instance draws from its own sequence, started from +jitter_seed and its name.
  initial begin
    int unsigned seed;
    string       name;
    if (!$value$plusargs("jitter_seed=%d", seed)) begin
      seed = 1;
    end
    name = $sformatf("%m");
    state = seed * 32'h85EB_CA6B;
    for (int i = 0; i < name.len(); i++) begin
      state = state * 31 + int'(name[i]);
    end
    state = state == 0 ? 32'h1 : state;
    third = 1'b0;
  end

  function automatic bit third_edge();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[16];
  endfunction

  // RELEASE
  // The draw for a release is made when the reset is asserted.
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= '0;
      third = third_edge();
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  // The tester drives reset directly in scan test
  assign rst_n = test_mode ? rst_in_n : third ? stages[2] : stages[1];

endmodule
