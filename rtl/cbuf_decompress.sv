// Activation decompressor from prefix and line reads to the activation register.
module cbuf_decompress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [32:0]  dict0,
  input  logic [32:0]  dict1,
  input  logic         prime,
  input  logic         prime_buf,
  output logic         launch_ready,
  input  logic         launch,
  input  logic         launch_buf,
  input  logic [8:0]   launch_window,
  output logic [1:0]   prefix_ce,
  output logic [7:0]   prefix_addr,
  input  logic [63:0]  prefix_rdata0,
  input  logic [63:0]  prefix_rdata1,
  output logic [1:0]   line_ce,
  output logic [7:0]   line_addr,
  input  logic [127:0] line_rdata0,
  input  logic [127:0] line_rdata1,
  output logic         act_valid,
  output logic [127:0] act_data
);

  import cbuf_pkg::*;

  // ENTRY AND VALUE SIZES

  // Entries 0 to 2 that take one nibble; the others of them take none and entry 3 takes two.
  function automatic logic [2:0] nibble_entries(input logic [32:0] dict);
    logic [2:0] nibble;
    for (int e = 0; e < 3; e++) begin
      case (dict[11*e +: 3])
        KIND_SIGNED4, KIND_UNSIGNED4, KIND_HIGH4: nibble[e] = 1'b1;
        default: nibble[e] = 1'b0;
      endcase
    end
    return nibble;
  endfunction

  function automatic logic [15:0][1:0] value_sizes(input logic [31:0] pattern, input logic [2:0] nibble);
    logic [15:0][1:0] size;
    for (int v = 0; v < LANES; v++) begin
      case (pattern[2*v +: 2])
        2'd0: size[v] = {1'b0, nibble[0]};
        2'd1: size[v] = {1'b0, nibble[1]};
        2'd2: size[v] = {1'b0, nibble[2]};
        default: size[v] = 2'd2;
      endcase
    end
    return size;
  endfunction

  function automatic logic [7:0] expand_value(input logic [32:0] dict, input logic [1:0] entry, input logic [7:0] field);
    logic [10:0] code;
    logic [7:0]  value;
    case (entry)
      2'd0: code = dict[10:0];
      2'd1: code = dict[21:11];
      default: code = dict[32:22];
    endcase
    case (code[2:0])
      KIND_CONST: value = code[10:3];
      KIND_SIGNED4: value = {{4{field[3]}}, field[3:0]};
      KIND_UNSIGNED4: value = {4'd0, field[3:0]};
      KIND_HIGH4: value = {field[3:0], 4'd0};
      default: value = 8'd0;
    endcase
    if (entry == 2'd3) begin
      value = field;
    end
    return value;
  endfunction

  // PREFIX READ

  logic       size_valid;
  logic       size_buf;
  logic       size_restart;
  logic [3:0] size_select;                 // prefix word: buffer A low, A high, B low, B high
  logic [2:0] size_nibble;                 // entries 0 to 2 that take one nibble

  assign prefix_addr = launch_window[8:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid <= 1'b0;
    end else begin
      size_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      size_buf <= launch_buf;
      size_restart <= launch_window == 9'd0;
      size_select[0] <= ~launch_buf & ~launch_window[0];
      size_select[1] <= ~launch_buf & launch_window[0];
      size_select[2] <= launch_buf & ~launch_window[0];
      size_select[3] <= launch_buf & launch_window[0];
      size_nibble <= nibble_entries(launch_buf ? dict1 : dict0);
    end
  end

  // WINDOW SIZE

  logic [31:0]      size_pattern;
  logic [15:0][1:0] size_value;
  logic [7:0][2:0]  size_pair;
  logic [3:0][3:0]  size_quad;
  logic [1:0][4:0]  size_octet;

  // An even window reads its row and keeps the odd window's word, which the next launch takes,
  // because the odd window of a row always follows its even one in the same pass.
  generate
    if (cbuf_grade::PREFIX_PAIR) begin : g_pair
      logic        held_clk;
      logic [31:0] held_word;

      assign prefix_ce[0] = launch & ~launch_buf & ~launch_window[0];
      assign prefix_ce[1] = launch & launch_buf & ~launch_window[0];

      cbuf_clock_gate u_gate_held (
        .clk       (clk),
        .enable    (size_valid & (size_select[0] | size_select[2])),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
      );

      always_ff @(posedge held_clk) begin
        held_word <= size_select[2] ? prefix_rdata1[63:32] : prefix_rdata0[63:32];
      end

      assign size_pattern = ({32{size_select[0]}} & prefix_rdata0[31:0])
                          | ({32{size_select[2]}} & prefix_rdata1[31:0])
                          | ({32{size_select[1] | size_select[3]}} & held_word);
    end else begin : g_row
      assign prefix_ce[0] = launch & ~launch_buf;
      assign prefix_ce[1] = launch & launch_buf;
      assign size_pattern = ({32{size_select[0]}} & prefix_rdata0[31:0])
                          | ({32{size_select[1]}} & prefix_rdata0[63:32])
                          | ({32{size_select[2]}} & prefix_rdata1[31:0])
                          | ({32{size_select[3]}} & prefix_rdata1[63:32]);
    end
  endgenerate
  assign size_value = value_sizes(size_pattern, size_nibble);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      size_pair[i] = {1'b0, size_value[2*i]} + {1'b0, size_value[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      size_quad[i] = {1'b0, size_pair[2*i]} + {1'b0, size_pair[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      size_octet[i] = {1'b0, size_quad[2*i]} + {1'b0, size_quad[2*i+1]};
    end
  end

  logic            offset_clk;
  logic            offset_valid;
  logic            offset_buf;
  logic            offset_restart;
  logic [31:0]     offset_pattern;
  logic [1:0][4:0] offset_octet;

  cbuf_clock_gate u_gate_offset (
    .clk       (clk),
    .enable    (size_valid),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= size_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (size_valid) begin
      offset_buf <= size_buf;
      offset_restart <= size_restart;
    end
  end

  always_ff @(posedge offset_clk) begin
    offset_pattern <= size_pattern;
    offset_octet <= size_octet;
  end

  // OFFSET RECURRENCE

  logic [4:0] next_offset;
  logic [7:0] next_line;
  logic [4:0] start_offset;
  logic [7:0] start_line;
  logic [5:0] end_sum;
  logic [5:0] upper_offset;
  logic       advance;

  assign start_offset = offset_restart ? 5'd0 : next_offset;
  assign start_line = offset_restart ? 8'd0 : next_line;
  assign end_sum = {1'b0, start_offset} + {1'b0, offset_octet[0]} + {1'b0, offset_octet[1]};
  assign upper_offset = {1'b0, start_offset} + {1'b0, offset_octet[0]};
  assign advance = end_sum[5];

  always_ff @(posedge clk) begin
    if (offset_valid) begin
      next_offset <= end_sum[4:0];
      next_line <= start_line + {7'd0, advance};
    end
  end

  // LINE READ STAGE

  // The line read is decided in the offset stage and made from registers one cycle later, so
  // that the line stores' clock gates see a registered select.
  logic        read_clk;
  logic        read_valid;
  logic [1:0]  read_line;                  // line read of a window, by buffer
  logic        read_buf;
  logic        read_restart;
  logic        read_advance;
  logic [7:0]  read_address;
  logic [31:0] read_pattern;
  logic [4:0]  read_offset;
  logic [5:0]  read_upper;

  cbuf_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (offset_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_line <= 2'b00;
    end else begin
      read_valid <= offset_valid;
      read_line[0] <= offset_valid & advance & ~offset_buf;
      read_line[1] <= offset_valid & advance & offset_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (offset_valid) begin
      read_buf <= offset_buf;
      read_restart <= offset_restart;
      read_advance <= advance;
    end
  end

  always_ff @(posedge read_clk) begin
    read_address <= start_line + 8'd2;
    read_pattern <= offset_pattern;
    read_offset <= start_offset;
    read_upper <= upper_offset;
  end

  // LINE READ

  // A window that leaves its line reads the line after the next, so the gather always holds the
  // start line of the following window and the line after it. That read may land past the end of
  // the stream, on a line never written, whose nibbles are never selected.
  logic       window_read;
  logic       prime_wait;
  logic       prime_target;
  logic       restart_read0;
  logic       restart_load0;
  logic       restart_load1;
  logic       prime_ready;

  assign window_read = read_line[0] | read_line[1];
  assign restart_read0 = prime_wait & ~offset_valid & ~read_valid;

  always_comb begin
    line_ce[0] = read_line[0] | ((restart_read0 | restart_load0) & ~prime_target);
    line_ce[1] = read_line[1] | ((restart_read0 | restart_load0) & prime_target);
    if (window_read) begin
      line_addr = read_address;
    end else begin
      line_addr = {7'd0, restart_load0};
    end
  end

  // RESTART REGISTER

  // Lines 0 and 1 are read once the last window launched before prime has passed its line read, so
  // they are loaded only after that window has left the align stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prime_wait <= 1'b0;
      restart_load0 <= 1'b0;
      restart_load1 <= 1'b0;
      prime_ready <= 1'b0;
    end else begin
      prime_wait <= prime | (prime_wait & ~restart_read0);
      restart_load0 <= restart_read0 & ~prime;
      restart_load1 <= restart_load0 & ~prime;
      prime_ready <= (prime_ready | (restart_load1 & ~prime_wait)) & ~prime;
    end
  end

  always_ff @(posedge clk) begin
    if (prime) begin
      prime_target <= prime_buf;
    end
  end

  // Low in the cycle of prime itself, so no launch can pass a prime.
  assign launch_ready = prime_ready & ~prime;

  logic         restart0_clk;
  logic         restart1_clk;
  logic [127:0] restart_rdata;
  logic [127:0] restart_line0;
  logic [127:0] restart_line1;

  assign restart_rdata = prime_target ? line_rdata1 : line_rdata0;

  cbuf_clock_gate u_gate_restart0 (
    .clk       (clk),
    .enable    (restart_load0),
    .scan_en   (scan_en),
    .gated_clk (restart0_clk)
  );

  cbuf_clock_gate u_gate_restart1 (
    .clk       (clk),
    .enable    (restart_load1),
    .scan_en   (scan_en),
    .gated_clk (restart1_clk)
  );

  always_ff @(posedge restart0_clk) begin
    restart_line0 <= restart_rdata;
  end

  always_ff @(posedge restart1_clk) begin
    restart_line1 <= restart_rdata;
  end

  // ALIGN STAGE REGISTERS

  logic        align_clk;
  logic        align_valid;
  logic        align_buf;
  logic        align_restart;
  logic        align_advance;
  logic [31:0] align_pattern;
  logic [4:0]  align_offset;
  logic [5:0]  align_upper;

  cbuf_clock_gate u_gate_align (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (align_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      align_buf <= read_buf;
      align_restart <= read_restart;
      align_advance <= read_advance;
    end
  end

  always_ff @(posedge align_clk) begin
    align_pattern <= read_pattern;
    align_offset <= read_offset;
    align_upper <= read_upper;
  end

  // LINE GATHER

  logic         gather_clk;
  logic         gather_load;
  logic [255:0] gather;
  logic [255:0] gather_source;
  logic [127:0] gather_rdata;

  assign gather_source = align_restart ? {restart_line1, restart_line0} : gather;
  assign gather_rdata = align_buf ? line_rdata1 : line_rdata0;
  assign gather_load = align_valid & (align_restart | align_advance);

  cbuf_clock_gate u_gate_gather (
    .clk       (clk),
    .enable    (gather_load),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (align_advance) begin
      gather <= {gather_rdata, gather_source[255:128]};
    end else begin
      gather <= gather_source;
    end
  end

  // ALIGN

  // Values 0 to 7 start at the window offset and values 8 to 15 after the size of the first eight,
  // so the first split of the unpack is made by the align shifters.
  logic [63:0]      lower_octet;
  logic [63:0]      upper_octet;
  logic [15:0][1:0] align_size;
  logic [7:0][2:0]  align_pair;
  logic [3:0][3:0]  align_quad;

  assign lower_octet = 64'(gather_source >> (4 * align_offset));
  assign upper_octet = 64'(gather_source >> (4 * align_upper));
  assign align_size = value_sizes(align_pattern, nibble_entries(align_buf ? dict1 : dict0));

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      align_pair[i] = {1'b0, align_size[2*i]} + {1'b0, align_size[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      align_quad[i] = {1'b0, align_pair[2*i]} + {1'b0, align_pair[2*i+1]};
    end
  end

  logic             expand_clk;
  logic             expand_valid;
  logic             expand_buf;
  logic [31:0]      expand_pattern;
  logic [1:0][63:0] expand_octet;
  logic [1:0][3:0]  expand_quad;
  logic [3:0][2:0]  expand_pair;
  logic [7:0][1:0]  expand_size;

  cbuf_clock_gate u_gate_expand (
    .clk       (clk),
    .enable    (align_valid),
    .scan_en   (scan_en),
    .gated_clk (expand_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expand_valid <= 1'b0;
    end else begin
      expand_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (align_valid) begin
      expand_buf <= align_buf;
    end
  end

  always_ff @(posedge expand_clk) begin
    expand_pattern <= align_pattern;
    expand_octet[0] <= lower_octet;
    expand_octet[1] <= upper_octet;
    for (int k = 0; k < 2; k++) begin
      expand_quad[k] <= align_quad[2*k];
    end
    for (int j = 0; j < 4; j++) begin
      expand_pair[j] <= align_pair[2*j];
    end
    for (int i = 0; i < 8; i++) begin
      expand_size[i] <= align_size[2*i];
    end
  end

  // UNPACK

  logic [3:0][31:0] quad_bits;
  logic [7:0][15:0] pair_bits;
  logic [15:0][7:0] field;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      quad_bits[2*k] = expand_octet[k][31:0];
      quad_bits[2*k+1] = 32'(expand_octet[k] >> (4 * expand_quad[k]));
    end
    for (int j = 0; j < 4; j++) begin
      pair_bits[2*j] = quad_bits[j][15:0];
      pair_bits[2*j+1] = 16'(quad_bits[j] >> (4 * expand_pair[j]));
    end
    for (int i = 0; i < 8; i++) begin
      field[2*i] = pair_bits[i][7:0];
      field[2*i+1] = 8'(pair_bits[i] >> (4 * expand_size[i]));
    end
  end

  // EXPAND

  logic         act_clk;
  logic [32:0]  expand_dict;
  logic [127:0] expanded;

  assign expand_dict = expand_buf ? dict1 : dict0;

  always_comb begin
    for (int v = 0; v < LANES; v++) begin
      expanded[8*v +: 8] = expand_value(expand_dict, expand_pattern[2*v +: 2], field[v]);
    end
  end

  cbuf_clock_gate u_gate_act (
    .clk       (clk),
    .enable    (expand_valid),
    .scan_en   (scan_en),
    .gated_clk (act_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
    end else begin
      act_valid <= expand_valid;
    end
  end

  always_ff @(posedge act_clk) begin
    act_data <= expanded;
  end

endmodule
