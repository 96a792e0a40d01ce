// Activation compressor from the writeback port to the prefix table and line store.
module cbuf_compress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [32:0]  dict0,
  input  logic [32:0]  dict1,
  input  logic         open,
  input  logic         open_buf,
  input  logic [9:0]   open_count,
  output logic         closed,
  input  logic         pe_wb_valid,
  input  logic [127:0] pe_wb_data,
  output logic         pe_wb_ready,
  output logic [1:0]   prefix_we,
  output logic [7:0]   prefix_addr,
  output logic [63:0]  prefix_wdata,
  output logic [1:0]   lo_we,
  output logic [7:0]   lo_addr,
  output logic [63:0]  lo_wdata,
  output logic [1:0]   hi_we,
  output logic [7:0]   hi_addr,
  output logic [63:0]  hi_wdata,
  output logic         overflow,
  output logic [9:0]   stored_windows,
  output logic [8:0]   end_line,
  output logic [4:0]   end_nibble
);

  import cbuf_pkg::*;

  // WRITEBACK INPUT

  logic         accept;
  logic         output_buf;
  logic [9:0]   remaining;
  logic [2:0]   close_count;
  logic         input_clk;
  logic         classify_valid;
  logic [127:0] writeback;

  assign accept = pe_wb_valid & pe_wb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_wb_ready <= 1'b0;
      remaining <= 10'd0;
    end else if (open) begin
      pe_wb_ready <= 1'b1;
      remaining <= open_count;
    end else if (accept) begin
      pe_wb_ready <= remaining != 10'd1;
      remaining <= remaining - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_buf <= 1'b0;
    end else if (open) begin
      output_buf <= open_buf;
    end
  end

  cbuf_clock_gate u_gate_input (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      classify_valid <= 1'b0;
    end else begin
      classify_valid <= accept;
    end
  end

  always_ff @(posedge input_clk) begin
    writeback <= pe_wb_data;
  end

  // CLASSIFICATION

  // The open buffer's dictionary is decoded and held from open, because it cannot change while the
  // output is open and the select would otherwise sit in the classification path.
  logic             dict_clk;
  logic [2:0]       zero_entry;
  logic [2:0]       constant_entry;
  logic [2:0]       signed_entry;
  logic [2:0]       unsigned_entry;
  logic [2:0]       high_entry;
  logic [2:0][7:0]  entry_constant;
  logic [32:0]      open_dict;
  logic [7:0]       value;
  logic [2:0]       empty_match;
  logic [2:0]       nibble_match;
  logic [31:0]      pattern;
  logic [15:0][1:0] value_size;
  logic [15:0][7:0] field;
  logic [7:0][2:0]  pair_size;
  logic [3:0][3:0]  quad_size;

  assign open_dict = open_buf ? dict1 : dict0;

  cbuf_clock_gate u_gate_dict (
    .clk       (clk),
    .enable    (open),
    .scan_en   (scan_en),
    .gated_clk (dict_clk)
  );

  always_ff @(posedge dict_clk) begin
    for (int e = 0; e < 3; e++) begin
      zero_entry[e] <= open_dict[11*e +: 3] == KIND_ZERO;
      constant_entry[e] <= open_dict[11*e +: 3] == KIND_CONST;
      signed_entry[e] <= open_dict[11*e +: 3] == KIND_SIGNED4;
      unsigned_entry[e] <= open_dict[11*e +: 3] == KIND_UNSIGNED4;
      high_entry[e] <= open_dict[11*e +: 3] == KIND_HIGH4;
      entry_constant[e] <= open_dict[11*e+3 +: 8];
    end
  end

  always_comb begin
    for (int v = 0; v < LANES; v++) begin
      value = writeback[8*v +: 8];
      for (int e = 0; e < 3; e++) begin
        empty_match[e] = (zero_entry[e] && value == 8'd0) || (constant_entry[e] && value == entry_constant[e]);
        nibble_match[e] = (signed_entry[e] && (value[7:3] == 5'b00000 || value[7:3] == 5'b11111))
                       || (unsigned_entry[e] && value[7:4] == 4'd0)
                       || (high_entry[e] && value[3:0] == 4'd0);
      end
      pattern[2*v +: 2] = 2'd3;
      value_size[v] = 2'd2;
      field[v] = value;
      for (int e = 2; e >= 0; e--) begin
        if (nibble_match[e]) begin
          pattern[2*v +: 2] = 2'(e);
          value_size[v] = 2'd1;
          field[v] = {4'd0, high_entry[e] ? value[7:4] : value[3:0]};
        end
      end
      for (int e = 2; e >= 0; e--) begin
        if (empty_match[e]) begin
          pattern[2*v +: 2] = 2'(e);
          value_size[v] = 2'd0;
          field[v] = 8'd0;
        end
      end
    end
  end

  // WINDOW SIZE

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_size[i] = {1'b0, value_size[2*i]} + {1'b0, value_size[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad_size[i] = {1'b0, pair_size[2*i]} + {1'b0, pair_size[2*i+1]};
    end
  end

  logic             pack_clk;
  logic             pack_valid;
  logic [31:0]      pack_pattern;
  logic [15:0][7:0] pack_field;
  logic [7:0][1:0]  pack_value_size;
  logic [3:0][2:0]  pack_pair_size;
  logic [3:0][3:0]  pack_quad_size;

  cbuf_clock_gate u_gate_pack (
    .clk       (clk),
    .enable    (classify_valid),
    .scan_en   (scan_en),
    .gated_clk (pack_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= classify_valid;
    end
  end

  always_ff @(posedge pack_clk) begin
    pack_pattern <= pattern;
    pack_field <= field;
    pack_quad_size <= quad_size;
    for (int j = 0; j < 4; j++) begin
      pack_pair_size[j] <= pair_size[2*j];
    end
    for (int i = 0; i < 8; i++) begin
      pack_value_size[i] <= value_size[2*i];
    end
  end

  // FIELD PACKING

  // Each level joins neighbouring groups, the upper one shifted by the size of the lower.
  logic [7:0][15:0] pair_bits;
  logic [3:0][31:0] quad_bits;
  logic [1:0][63:0] octet_bits;
  logic [4:0]       lower_size;
  logic [127:0]     payload;

  assign lower_size = {1'b0, pack_quad_size[0]} + {1'b0, pack_quad_size[1]};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_bits[i] = {8'd0, pack_field[2*i]} | ({8'd0, pack_field[2*i+1]} << (4 * pack_value_size[i]));
    end
    for (int j = 0; j < 4; j++) begin
      quad_bits[j] = {16'd0, pair_bits[2*j]} | ({16'd0, pair_bits[2*j+1]} << (4 * pack_pair_size[j]));
    end
    for (int k = 0; k < 2; k++) begin
      octet_bits[k] = {32'd0, quad_bits[2*k]} | ({32'd0, quad_bits[2*k+1]} << (4 * pack_quad_size[2*k]));
    end
    payload = {64'd0, octet_bits[0]} | ({64'd0, octet_bits[1]} << (4 * lower_size));
  end

  // OFFSET RECURRENCE AND FIT

  // The end position has a ninth line bit, so a window that would pass line 255 fails the fit test
  // instead of wrapping to line 0. The test reads the start line, not the sum, to stay short.
  logic       dropping;
  logic [5:0] pack_sum;
  logic [8:0] next_line;
  logic [8:0] pack_end_line;
  logic       pack_empty;
  logic       last_line;
  logic       pack_fits;
  logic       pack_store;

  assign pack_sum = {1'b0, end_nibble} + {2'b0, pack_quad_size[0]} + {2'b0, pack_quad_size[1]}
                  + {2'b0, pack_quad_size[2]} + {2'b0, pack_quad_size[3]};
  assign next_line = end_line + 9'd1;
  assign pack_end_line = pack_sum[5] ? next_line : end_line;
  assign pack_empty = pack_quad_size == 16'd0;
  assign last_line = end_line == 9'd255;
  assign pack_fits = !dropping && !stored_windows[9]
                  && !(end_line[8] && !pack_empty)
                  && !(last_line && pack_sum[5] && pack_sum[4:0] != 5'd0);
  assign pack_store = pack_valid & pack_fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_windows <= 10'd0;
      end_line <= 9'd0;
      end_nibble <= 5'd0;
      dropping <= 1'b0;
      overflow <= 1'b0;
    end else if (open) begin
      stored_windows <= 10'd0;
      end_line <= 9'd0;
      end_nibble <= 5'd0;
      dropping <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (pack_store) begin
        stored_windows <= stored_windows + 10'd1;
        end_line <= pack_end_line;
        end_nibble <= pack_sum[4:0];
      end
      if (pack_valid && !pack_fits) begin
        dropping <= 1'b1;
      end
      overflow <= pack_valid && !pack_fits && !dropping;
    end
  end

  // MERGE STAGE REGISTERS

  // Half-lines 0 and 1 are the start line, 2 and 3 the next line. A window that is not empty
  // touches half-line h when it ends past nibble 16h, and half-line 0 when it starts inside it.
  logic         merge_clk;
  logic         merge_valid;
  logic         merge_advance;
  logic [3:0]   merge_touch;
  logic [127:0] merge_payload;
  logic [4:0]   merge_offset;
  logic [7:0]   merge_line;

  cbuf_clock_gate u_gate_merge (
    .clk       (clk),
    .enable    (pack_valid),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= pack_store;
    end
  end

  always_ff @(posedge clk) begin
    if (pack_store) begin
      merge_advance <= pack_sum[5];
      merge_touch[0] <= !pack_empty && !end_nibble[4];
      merge_touch[1] <= !pack_empty && pack_sum > 6'd16;
      merge_touch[2] <= pack_sum > 6'd32;
      merge_touch[3] <= pack_sum > 6'd48;
    end
  end

  always_ff @(posedge merge_clk) begin
    merge_payload <= payload;
    merge_offset <= end_nibble;
    merge_line <= end_line[7:0];
  end

  // PREFIX WRITE

  logic        even_clk;
  logic [31:0] even_pattern;

  cbuf_clock_gate u_gate_even (
    .clk       (clk),
    .enable    (pack_store & ~stored_windows[0]),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  // With the prefix cut a row is written once its odd window is stored. An output that closes
  // with an odd number of stored windows flushes the even word three cycles after its last
  // acceptance, once the last window has been counted and before closed rises.
  generate
    if (cbuf_grade::PREFIX_PAIR) begin : g_pair
      logic prefix_flush;
      logic prefix_write;
      logic prefix_clk;

      assign prefix_flush = close_count == 3'd3 && stored_windows[0];
      assign prefix_write = (pack_store & stored_windows[0]) | prefix_flush;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          prefix_we <= 2'b00;
        end else begin
          prefix_we <= {prefix_write & output_buf, prefix_write & ~output_buf};
        end
      end

      cbuf_clock_gate u_gate_prefix (
        .clk       (clk),
        .enable    (prefix_write),
        .scan_en   (scan_en),
        .gated_clk (prefix_clk)
      );

      always_ff @(posedge prefix_clk) begin
        prefix_addr <= stored_windows[8:1];
        prefix_wdata <= {prefix_flush ? 32'd0 : pack_pattern, even_pattern};
      end
    end else begin : g_row
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          prefix_we <= 2'b00;
        end else begin
          prefix_we <= {pack_store & output_buf, pack_store & ~output_buf};
        end
      end

      always_ff @(posedge merge_clk) begin
        prefix_addr <= stored_windows[8:1];
        if (stored_windows[0]) begin
          prefix_wdata <= {pack_pattern, even_pattern};
        end else begin
          prefix_wdata <= {32'd0, pack_pattern};
        end
      end
    end
  endgenerate

  always_ff @(posedge even_clk) begin
    even_pattern <= pack_pattern;
  end

  // ALIGN AND MERGE

  // The staging register holds the start line of the next window. Its next line is always empty
  // before a merge, because every window that reaches it also advances, so only one line is kept.
  logic         staging_clk;
  logic [127:0] staging;
  logic [255:0] merge_shifted;
  logic [127:0] merge_current;
  logic [127:0] merge_next;
  logic [7:0]   merge_line_next;

  assign merge_shifted = {128'd0, merge_payload} << (4 * merge_offset);
  assign merge_current = staging | merge_shifted[127:0];
  assign merge_next = merge_shifted[255:128];
  assign merge_line_next = merge_line + 8'd1;

  cbuf_clock_gate u_gate_staging (
    .clk       (clk),
    .enable    (open | merge_valid),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (open) begin
      staging <= 128'd0;
    end else if (merge_advance) begin
      staging <= merge_next;
    end else begin
      staging <= merge_current;
    end
  end

  // LINE WRITES

  // The third half-line of a window is written a cycle later from the staging register. When the
  // next window follows at once, it starts in that half-line and its own write, which holds the
  // same nibbles, takes the slot instead.
  logic       lo_now;
  logic       hi_now;
  logic       lo_deferred;
  logic       hi_deferred;
  logic [7:0] deferred_line;
  logic       tail_write;
  logic       lo_load;
  logic       hi_load;
  logic       lo_clk;
  logic       hi_clk;

  assign lo_now = merge_valid & (merge_touch[0] | merge_touch[2]);
  assign hi_now = merge_valid & merge_touch[1];
  assign lo_load = lo_now | lo_deferred;
  assign hi_load = hi_now | hi_deferred | tail_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_deferred <= 1'b0;
      hi_deferred <= 1'b0;
    end else begin
      lo_deferred <= merge_valid & merge_touch[0] & merge_touch[2];
      hi_deferred <= merge_valid & merge_touch[3];
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      deferred_line <= merge_line_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_we <= 2'b00;
      hi_we <= 2'b00;
    end else begin
      lo_we <= {lo_load & output_buf, lo_load & ~output_buf};
      hi_we <= {hi_load & output_buf, hi_load & ~output_buf};
    end
  end

  cbuf_clock_gate u_gate_lo (
    .clk       (clk),
    .enable    (lo_load),
    .scan_en   (scan_en),
    .gated_clk (lo_clk)
  );

  cbuf_clock_gate u_gate_hi (
    .clk       (clk),
    .enable    (hi_load),
    .scan_en   (scan_en),
    .gated_clk (hi_clk)
  );

  always_ff @(posedge lo_clk) begin
    if (lo_now && merge_touch[0]) begin
      lo_addr <= merge_line;
      lo_wdata <= merge_current[63:0];
    end else if (lo_now) begin
      lo_addr <= merge_line_next;
      lo_wdata <= merge_next[63:0];
    end else begin
      lo_addr <= deferred_line;
      lo_wdata <= staging[63:0];
    end
  end

  always_ff @(posedge hi_clk) begin
    if (hi_now) begin
      hi_addr <= merge_line;
      hi_wdata <= merge_current[127:64];
    end else if (hi_deferred) begin
      hi_addr <= deferred_line;
      hi_wdata <= staging[127:64];
    end else begin
      hi_addr <= end_line[7:0];
      hi_wdata <= 64'd0;
    end
  end

  // a superseded write and its successor address the same half-line
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lo_deferred && lo_now) || (merge_touch[0] ? merge_line : merge_line_next) == deferred_line);
      assert (!(hi_deferred && hi_now) || merge_line == deferred_line);
      assert (!(tail_write && (hi_now || hi_deferred)));
    end
  end

  // CLOSE

  // When the stream ends in the low half of its last line, the high half of that line still
  // holds older data, so it is cleared five cycles after the last acceptance. The last window
  // then has no deferred high write, because it ended in a low half.
  logic tail_needed;

  assign tail_needed = end_nibble != 5'd0 && (!end_nibble[4] || end_nibble[3:0] == 4'd0);
  assign tail_write = close_count == 3'd2 && tail_needed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_count <= 3'd0;
      closed <= 1'b0;
    end else begin
      if (accept && remaining == 10'd1) begin
        close_count <= 3'd5;
      end else if (close_count != 3'd0) begin
        close_count <= close_count - 3'd1;
      end
      closed <= close_count == 3'd1;
    end
  end

endmodule
