--- a/formal/cbuf_handshake_check.sv
+++ b/formal/cbuf_handshake_check.sv
@@ -71,7 +71,9 @@
     .WIDTH      (32),
     .DEPTH      (DRAIN ? 16 : 8),
     .FRAMING    (!DRAIN),
-    .RD_FRAMING (DRAIN)
+    .RD_FRAMING (DRAIN),
+    .RD_WAITS   (!DRAIN),
+    .WR_WAITS   (DRAIN)
   ) u_fifo (
     .scan_en       (1'b0),
     .wr_clk        (wr_clk),
--- a/formal/constant_start_fifo.sv
+++ b/formal/constant_start_fifo.sv
@@ -3,7 +3,9 @@
   parameter int WIDTH = 128,
   parameter int DEPTH = 8,              // a power of two
   parameter bit FRAMING = 1'b0,         // the write side follows packet framing from header beat counts
-  parameter bit RD_FRAMING = 1'b0       // the read side completes a response that a write side reset cut
+  parameter bit RD_FRAMING = 1'b0,      // the read side completes a response that a write side reset cut
+  parameter bit RD_WAITS = 1'b0,        // unused here
+  parameter bit WR_WAITS = 1'b0         // unused here
 ) (
   input  logic             scan_en,
 
