// Dual-clock FIFO with Gray pointers and a reset handshake between its two sides.
module cbuf_async_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8,              // a power of two
  parameter bit FRAMING = 1'b0,         // the write side follows packet framing from header beat counts
  parameter bit RD_FRAMING = 1'b0       // the read side completes a response that a write side reset cut
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_peer_rst_n,  // read domain reset as seen in the write domain
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic [$clog2(DEPTH):0] wr_space,  // free entries, counting writes up to the last cycle
  output logic             wr_clearing,

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_peer_rst_n,  // write domain reset as seen in the read domain
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_clearing
);

  localparam int SLOT = $clog2(DEPTH);  // entry index bits; pointers carry one more

  // CROSSING REGISTERS
  logic       wr_request;               // the write side was reset and asks the read side to clear
  logic       wr_ack;                   // the write side holds and has cleared for a read side request
  logic [SLOT:0] wr_gray;
  logic [SLOT:0] wr_binary;
  logic       rd_request;
  logic       rd_ack;
  logic [SLOT:0] rd_gray;

  // WRITE SIDE HANDSHAKE
  // A side is held from its own request until the other side has acknowledged it and dropped
  // the acknowledge again, and while it acknowledges a request of the other side. Its pointers
  // change only while the other side is known to be held, and a request is dropped two cycles
  // after the clear, so the other side sees the cleared pointers before it restarts.
  //
  // The acknowledge only echoes the other side's request, and no reset of one domain clears it,
  // because an acknowledge cleared by a reset and raised again for a request that was already on
  // its way down would answer the next request early. A reset that comes while the acknowledge
  // of the last request is still high raises the request only once that acknowledge has fallen.
  //
  // Only a reset of both domains at once, as at power-up, starts the handshake from constants:
  // the request high and the acknowledge low. The synchronizers may still hold samples of the
  // other side from before, so for six edges after the start the acknowledge stays low and the
  // request is not dropped. Each sample read after that was taken once the other side had seen
  // the constants, provided its clock rises at least once in every cycle of this one.
  logic       wr_start;                 // both domains in reset
  logic       wr_owed;                  // a new request waits for the last acknowledge to fall
  logic [5:0] wr_quiet;                 // ones shift out over the six edges after a start
  logic       wr_peer_request;
  logic       wr_peer_ack;
  logic       wr_reset;
  logic       wr_hold;
  logic       wr_clear;                 // the read side holds, so the pointers are cleared
  logic [1:0] wr_cleared;               // cycles of clearing, up to two

  cbuf_sync #(
    .WIDTH (2)
  ) u_wr_handshake_sync (
    .clk (wr_clk),
    .d   ({rd_request, rd_ack}),
    .q   ({wr_peer_request, wr_peer_ack})
  );

  assign wr_reset = !wr_rst_n || !wr_peer_rst_n;
  assign wr_start = !wr_rst_n && !wr_peer_rst_n;
  assign wr_hold = wr_reset || wr_owed || wr_request || wr_ack || wr_peer_request || wr_peer_ack;
  assign wr_clear = (wr_request && wr_peer_ack) || wr_peer_request;

  always_ff @(posedge wr_clk) begin
    wr_quiet <= wr_start ? '1 : wr_quiet >> 1;
    wr_ack <= wr_peer_request && !wr_quiet[0];
    if (wr_start) begin
      wr_request <= 1'b1;
      wr_owed <= 1'b0;
      wr_cleared <= 2'b00;
    end else if (wr_reset) begin
      wr_request <= wr_request || !wr_peer_ack;
      wr_owed <= !wr_request && wr_peer_ack;
      wr_cleared <= 2'b00;
    end else begin
      if (wr_owed) begin
        wr_request <= !wr_peer_ack;
        wr_owed <= wr_peer_ack;
      end else if (wr_peer_ack && wr_cleared[1] && !wr_quiet[0]) begin
        wr_request <= 1'b0;
      end
      wr_cleared <= wr_clear ? {wr_cleared[0], 1'b1} : 2'b00;
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_clearing <= wr_hold;
  end

  // PACKET FRAMING
  // After a clear, the rest of a packet that the clear cut is still taken from the port but not
  // stored, and storing starts again at the next header. Only a write side reset restarts the
  // count. The read side reset reaches this side one edge after the port could first have
  // refused a beat, so the beats taken at that edge and at the edge where the hold starts are
  // both after the reset. They survive the clear in entries 0 and 1, a header and the beats of
  // its packet, and entry 0 takes a copy of the earlier one from where it was stored.
  //
  // A read side reset that comes while the hold of an earlier one lasts starts the framing
  // again. The port is closed then, so no word is kept, and the words kept after the earlier
  // reset are lost with the rest of the FIFO. The reset counts as new only when the peer reset
  // level read high at an edge in between, which the interface's spacing of core resets ensures.
  logic       wr_accept;
  logic       wr_keep;
  logic [1:0] wr_restart;               // words kept as the first ones after the clear
  logic       wr_copy;                  // entry 0 takes the word stored at the last edge
  logic [SLOT-1:0] wr_copy_slot;

  assign wr_accept = wr_valid && wr_ready;

  if (FRAMING) begin : g_framing
    logic [11:0] remaining;             // payload beats still to come in the current packet
    logic [11:0] remaining_next;
    logic        discard;
    logic        header;
    logic        hold_start;
    logic        peer_start;            // the hold starts with a read side reset
    logic        last_header;           // a header was stored at the last edge
    logic [SLOT-1:0] last_slot;
    logic        keep_now;
    logic        kept_packet;           // the packet in progress after this edge has a kept header
    logic [1:0]  restart_count;
    logic        peer_running;          // the read side was out of reset at the last edge

    assign hold_start = wr_hold && (!wr_clearing || (peer_running && !wr_peer_rst_n));
    assign peer_start = hold_start && wr_rst_n && !wr_peer_rst_n;
    assign header = remaining == 12'd0;
    assign remaining_next = !wr_accept ? remaining : header ? wr_data[31:20] : remaining - 12'd1;
    assign wr_copy = peer_start && last_header;
    assign wr_copy_slot = last_slot;
    assign keep_now = peer_start && wr_accept && (header || last_header);
    assign kept_packet = wr_accept ? keep_now : wr_copy;
    assign wr_keep = wr_hold ? keep_now : header || !discard;
    assign wr_restart = peer_start ? 2'(wr_copy) + 2'(keep_now) : restart_count;

    always_ff @(posedge wr_clk) begin
      if (!wr_rst_n) begin
        remaining <= 12'd0;
        discard <= 1'b0;
        last_header <= 1'b0;
        restart_count <= 2'd0;
      end else begin
        remaining <= remaining_next;
        if (hold_start) begin
          discard <= remaining_next != 12'd0 && !kept_packet;
        end else if (wr_accept && header) begin
          discard <= 1'b0;
        end
        last_header <= wr_accept && header && !wr_hold;
        restart_count <= wr_hold ? wr_restart : 2'd0;
      end
    end

    always_ff @(posedge wr_clk) begin
      last_slot <= wr_binary[SLOT-1:0];
      peer_running <= wr_peer_rst_n;
    end
  end else begin : g_no_framing
    assign wr_keep = !wr_hold;
    assign wr_restart = 2'd0;
    assign wr_copy = 1'b0;
    assign wr_copy_slot = '0;
  end

  // WRITE POINTER
  logic [SLOT:0]   wr_peer_gray;
  logic [SLOT:0]   wr_peer_binary;
  logic            wr_store;
  logic [SLOT-1:0] wr_slot;
  logic [SLOT:0]   wr_binary_next;
  logic [SLOT:0]   wr_space_next;

  cbuf_sync #(
    .WIDTH (SLOT + 1)
  ) u_wr_pointer_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (wr_peer_gray)
  );

  for (genvar b = 0; b <= SLOT; b++) begin : g_peer_binary
    assign wr_peer_binary[b] = ^wr_peer_gray[SLOT:b];
  end

  assign wr_store = wr_accept && wr_keep;
  assign wr_slot = wr_hold ? SLOT'(wr_copy) : wr_binary[SLOT-1:0];
  assign wr_binary_next = wr_binary + (SLOT + 1)'(wr_store);
  assign wr_space_next = (SLOT + 1)'(DEPTH) - (wr_binary_next - wr_peer_binary);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= (SLOT + 1)'(wr_restart);
      wr_gray <= (SLOT + 1)'(wr_restart ^ {1'b0, wr_restart[1]});
    end else if (!wr_hold) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_space <= '0;
      wr_ready <= 1'b0;
    end else begin
      wr_space <= wr_space_next;
      wr_ready <= wr_space_next != '0;
    end
  end

  // STORAGE
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic             entry_load;
    logic [WIDTH-1:0] word;

    if (e == 0) begin : g_copy
      assign entry_load = (wr_store && wr_slot == '0) || wr_copy;
    end else begin : g_load
      assign entry_load = wr_store && wr_slot == SLOT'(e);
    end

    cbuf_clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (e == 0) begin : g_copy_word
      always_ff @(posedge entry_clk) begin
        word <= wr_copy ? storage[wr_copy_slot] : wr_data;
      end
    end else begin : g_word
      always_ff @(posedge entry_clk) begin
        word <= wr_data;
      end
    end

    assign storage[e] = word;
  end

  // READ SIDE HANDSHAKE
  logic       rd_start;
  logic       rd_owed;
  logic [5:0] rd_quiet;
  logic       rd_peer_request;
  logic       rd_peer_ack;
  logic       rd_reset;
  logic       rd_hold;
  logic       rd_clear;                 // the write side holds, so the pointers are cleared
  logic [1:0] rd_cleared;

  cbuf_sync #(
    .WIDTH (2)
  ) u_rd_handshake_sync (
    .clk (rd_clk),
    .d   ({wr_request, wr_ack}),
    .q   ({rd_peer_request, rd_peer_ack})
  );

  assign rd_reset = !rd_rst_n || !rd_peer_rst_n;
  assign rd_start = !rd_rst_n && !rd_peer_rst_n;
  assign rd_hold = rd_reset || rd_owed || rd_request || rd_ack || rd_peer_request || rd_peer_ack;
  assign rd_clear = (rd_request && rd_peer_ack) || rd_peer_request;

  always_ff @(posedge rd_clk) begin
    rd_quiet <= rd_start ? '1 : rd_quiet >> 1;
    rd_ack <= rd_peer_request && !rd_quiet[0];
    if (rd_start) begin
      rd_request <= 1'b1;
      rd_owed <= 1'b0;
      rd_cleared <= 2'b00;
    end else if (rd_reset) begin
      rd_request <= rd_request || !rd_peer_ack;
      rd_owed <= !rd_request && rd_peer_ack;
      rd_cleared <= 2'b00;
    end else begin
      if (rd_owed) begin
        rd_request <= !rd_peer_ack;
        rd_owed <= rd_peer_ack;
      end else if (rd_peer_ack && rd_cleared[1] && !rd_quiet[0]) begin
        rd_request <= 1'b0;
      end
      rd_cleared <= rd_clear ? {rd_cleared[0], 1'b1} : 2'b00;
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_clearing <= rd_hold;
  end

  // READ POINTER
  // The output register loads only while the synchronized write pointer shows a word, so the
  // storage is never read while its write domain may still change it.
  logic [SLOT:0] rd_peer_gray;
  logic          rd_nonempty;
  logic          rd_load;
  logic          rd_take;
  logic          rd_fill;               // a zero word goes out in place of one that a clear removed
  logic          rd_cut;
  logic [SLOT:0] rd_binary;
  logic [SLOT:0] rd_binary_next;

  cbuf_sync #(
    .WIDTH (SLOT + 1)
  ) u_rd_pointer_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (rd_peer_gray)
  );

  assign rd_nonempty = rd_gray != rd_peer_gray;
  assign rd_load = !rd_valid || rd_ready;
  assign rd_take = rd_load && rd_nonempty && !rd_hold && !rd_cut;
  assign rd_binary_next = rd_binary + (SLOT + 1)'(rd_take);

  // RESPONSE FRAMING
  // While a clear that the read side did not cause is under way, the response on the port has
  // lost its remaining words. The word in the output register stays until it is taken, and
  // zero words make up the rest of the count that the header gave. The cut is set for as long
  // as the hold lasts, so a register that sees the hold one edge late still agrees.
  if (RD_FRAMING) begin : g_rd_framing
    logic [11:0] rd_remaining;          // payload words still owed in the response on the port
    logic [11:0] rd_remaining_next;
    logic        rd_accept;

    assign rd_accept = rd_valid && rd_ready;
    assign rd_remaining_next = !rd_accept ? rd_remaining
                             : rd_remaining == 12'd0 ? rd_data[31:20] : rd_remaining - 12'd1;
    assign rd_fill = rd_load && rd_cut && rd_remaining_next != 12'd0;

    always_ff @(posedge rd_clk) begin
      if (!rd_rst_n) begin
        rd_remaining <= 12'd0;
        rd_cut <= 1'b0;
      end else begin
        rd_remaining <= rd_remaining_next;
        if (rd_hold) begin
          rd_cut <= 1'b1;
        end else if (rd_load && rd_remaining_next == 12'd0) begin
          rd_cut <= 1'b0;
        end
      end
    end
  end else begin : g_no_rd_framing
    assign rd_fill = 1'b0;
    assign rd_cut = 1'b0;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (!rd_hold) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  if (RD_FRAMING) begin : g_rd_valid_framing
    always_ff @(posedge rd_clk) begin
      if (!rd_rst_n) begin
        rd_valid <= 1'b0;
      end else if (rd_load) begin
        rd_valid <= rd_take || rd_fill;
      end
    end
  end else begin : g_rd_valid
    always_ff @(posedge rd_clk) begin
      if (rd_hold) begin
        rd_valid <= 1'b0;
      end else if (rd_load) begin
        rd_valid <= rd_nonempty;
      end
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  cbuf_clock_gate u_output_gate (
    .clk       (rd_clk),
    .enable    (rd_take || rd_fill),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= rd_fill ? '0 : storage[rd_binary[SLOT-1:0]];
  end

endmodule
