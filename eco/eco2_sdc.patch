--- a/constraints/cbuf_1333_shift.sdc
+++ b/constraints/cbuf_1333_shift.sdc
@@ -106,6 +106,12 @@
 set_max_delay $core_period -ignore_clock_latency -to $sync_inputs
 set_false_path -hold -to $sync_inputs
 
+# The synchronizers of ECO 2 are spare flops, found by the nets that ECO 2 gives their first
+# stages, and are bounded in the same way.
+set spare_sync_inputs [get_pins -of_objects [get_nets {eco2_fill_hold_sync_d eco2_drain_hold_sync_d}] -filter "direction == input"]
+set_max_delay $core_period -ignore_clock_latency -to $spare_sync_inputs
+set_false_path -hold -to $spare_sync_inputs
+
 # A FIFO word is read only once the synchronized write pointer shows it, so it is stable
 # when sampled.
 set fifo_words [get_cells {u_fill_fifo.g_entry*word* u_drain_fifo.g_entry*word*}]
--- a/constraints/cbuf_func.sdc
+++ b/constraints/cbuf_func.sdc
@@ -109,6 +109,12 @@
 set_max_delay $core_period -ignore_clock_latency -to $sync_inputs
 set_false_path -hold -to $sync_inputs
 
+# The synchronizers of ECO 2 are spare flops, found by the nets that ECO 2 gives their first
+# stages, and are bounded in the same way.
+set spare_sync_inputs [get_pins -of_objects [get_nets {eco2_fill_hold_sync_d eco2_drain_hold_sync_d}] -filter "direction == input"]
+set_max_delay $core_period -ignore_clock_latency -to $spare_sync_inputs
+set_false_path -hold -to $spare_sync_inputs
+
 # A FIFO word is read into the output register only once the synchronized write pointer shows
 # it, at least two read cycles after it was written, so it is stable when sampled. The path is
 # bounded like the pointers and its hold check is cut for the same reason.
--- a/constraints/cbuf_shift.sdc
+++ b/constraints/cbuf_shift.sdc
@@ -100,6 +100,12 @@
 set_max_delay $core_period -ignore_clock_latency -to $sync_inputs
 set_false_path -hold -to $sync_inputs
 
+# The synchronizers of ECO 2 are spare flops, found by the nets that ECO 2 gives their first
+# stages, and are bounded in the same way.
+set spare_sync_inputs [get_pins -of_objects [get_nets {eco2_fill_hold_sync_d eco2_drain_hold_sync_d}] -filter "direction == input"]
+set_max_delay $core_period -ignore_clock_latency -to $spare_sync_inputs
+set_false_path -hold -to $spare_sync_inputs
+
 # A FIFO word is read only once the synchronized write pointer shows it, so it is stable
 # when sampled.
 set fifo_words [get_cells {u_fill_fifo.g_entry*word* u_drain_fifo.g_entry*word*}]
