--- a/rtl/cbuf_async_fifo.sv
+++ b/rtl/cbuf_async_fifo.sv
@@ -110,6 +110,10 @@
   // refused a beat, so the beats taken at that edge and at the edge where the hold starts are
   // both after the reset. They survive the clear in entries 0 and 1, a header and the beats of
   // its packet, and entry 0 takes a copy of the earlier one from where it was stored.
+  //
+  // A read side reset that comes while the hold of an earlier one lasts starts the framing
+  // again. The port is closed then, so no word is kept, and the words kept after the earlier
+  // reset are lost with the rest of the FIFO.
   logic       wr_accept;
   logic       wr_keep;
   logic [1:0] wr_restart;               // words kept as the first ones after the clear
@@ -130,8 +134,9 @@
     logic        keep_now;
     logic        kept_packet;           // the packet in progress after this edge has a kept header
     logic [1:0]  restart_count;
+    logic        peer_running;          // the read side was out of reset at the last edge
 
-    assign hold_start = wr_hold && !wr_clearing;
+    assign hold_start = wr_hold && (!wr_clearing || (peer_running && !wr_peer_rst_n));
     assign peer_start = hold_start && wr_rst_n && !wr_peer_rst_n;
     assign header = remaining == 12'd0;
     assign remaining_next = !wr_accept ? remaining : header ? wr_data[31:20] : remaining - 12'd1;
@@ -162,6 +167,7 @@
 
     always_ff @(posedge wr_clk) begin
       last_slot <= wr_binary[SLOT-1:0];
+      peer_running <= wr_peer_rst_n;
     end
   end else begin : g_no_framing
     assign wr_keep = !wr_hold;
