--- a/rtl/cbuf.sv
+++ b/rtl/cbuf.sv
@@ -86,8 +86,9 @@
   logic         unused_drain_clearing;
 
   cbuf_async_fifo #(
-    .WIDTH   (128),
-    .FRAMING (1'b1)
+    .WIDTH    (128),
+    .FRAMING  (1'b1),
+    .RD_WAITS (1'b1)
   ) u_fill_fifo (
     .scan_en       (scan_en),
     .wr_clk        (noc_clk),
@@ -114,7 +115,8 @@
     .WIDTH      (128),
     .DEPTH      (16),
     .FRAMING    (1'b0),
-    .RD_FRAMING (1'b1)
+    .RD_FRAMING (1'b1),
+    .WR_WAITS   (1'b1)
   ) u_drain_fifo (
     .scan_en       (scan_en),
     .wr_clk        (core_clk),
--- a/rtl/cbuf_async_fifo.sv
+++ b/rtl/cbuf_async_fifo.sv
@@ -3,7 +3,9 @@
   parameter int WIDTH = 128,
   parameter int DEPTH = 8,              // a power of two
   parameter bit FRAMING = 1'b0,         // the write side follows packet framing from header beat counts
-  parameter bit RD_FRAMING = 1'b0       // the read side completes a response that a write side reset cut
+  parameter bit RD_FRAMING = 1'b0,      // the read side completes a response that a write side reset cut
+  parameter bit RD_WAITS = 1'b0,        // the read side holds while the write side holds
+  parameter bit WR_WAITS = 1'b0         // the write side holds while the read side holds
 ) (
   input  logic             scan_en,
 
@@ -72,9 +74,39 @@
     .q   ({wr_peer_request, wr_peer_ack})
   );
 
+  // PEER HOLD
+  // A side that waits stays in its hold while the other side holds, so that a reset of the other
+  // domain whose request is owed still stops it before it reads or writes again.
+  logic wr_peer_hold;
+  logic rd_peer_hold;
+
+  if (WR_WAITS) begin : g_wr_waits
+    cbuf_sync #(
+      .WIDTH (1)
+    ) u_wr_hold_sync (
+      .clk (wr_clk),
+      .d   (rd_clearing),
+      .q   (wr_peer_hold)
+    );
+  end else begin : g_wr_free
+    assign wr_peer_hold = 1'b0;
+  end
+
+  if (RD_WAITS) begin : g_rd_waits
+    cbuf_sync #(
+      .WIDTH (1)
+    ) u_rd_hold_sync (
+      .clk (rd_clk),
+      .d   (wr_clearing),
+      .q   (rd_peer_hold)
+    );
+  end else begin : g_rd_free
+    assign rd_peer_hold = 1'b0;
+  end
+
   assign wr_reset = !wr_rst_n || !wr_peer_rst_n;
   assign wr_start = !wr_rst_n && !wr_peer_rst_n;
-  assign wr_hold = wr_reset || wr_owed || wr_request || wr_ack || wr_peer_request || wr_peer_ack;
+  assign wr_hold = wr_reset || wr_owed || wr_request || wr_ack || wr_peer_request || wr_peer_ack || wr_peer_hold;
   assign wr_clear = (wr_request && wr_peer_ack) || wr_peer_request;
 
   always_ff @(posedge wr_clk) begin
@@ -277,7 +309,7 @@
 
   assign rd_reset = !rd_rst_n || !rd_peer_rst_n;
   assign rd_start = !rd_rst_n && !rd_peer_rst_n;
-  assign rd_hold = rd_reset || rd_owed || rd_request || rd_ack || rd_peer_request || rd_peer_ack;
+  assign rd_hold = rd_reset || rd_owed || rd_request || rd_ack || rd_peer_request || rd_peer_ack || rd_peer_hold;
   assign rd_clear = (rd_request && rd_peer_ack) || rd_peer_request;
 
   always_ff @(posedge rd_clk) begin
