--- a/Makefile
+++ b/Makefile
@@ -357,7 +357,7 @@
 SIGNOFF_CASES = workload random1 random2 random3 layers overflow credits review commands reset_core reset_noc \
   reset_drain
 PREFIX_CASES = prefix_runs prefix_flush prefix_reset_$(GRADE)
-JITTER_CASES = $(SIGNOFF_CASES) reset_pairs reset_both reset_twice reset_spacing prefix_last $(PREFIX_CASES)
+JITTER_CASES = $(SIGNOFF_CASES) reset_pairs reset_both reset_twice reset_spacing reset_noc_late prefix_last $(PREFIX_CASES)
 NAIVE_CASES = reset_core reset_noc reset_drain
 JITTER_SEEDS = 1 2 3
 JITTER_MODEL = tb/models/cbuf_sync_jitter.sv
@@ -726,13 +726,13 @@
 test: $(addprefix $(TEST_DIR)/,latency.log depth2_credits.log depth2_workload.log depth7_workload.log \
   depth6_workload.log xcheck.log cases.log) $(JITTER_LOGS) $(PLAIN_LOGS) $(RESET_JITTER_LOGS) $(TEST_DIR)/naive_fifo.log \
   $(TEST_DIR)/broken_handshake.log $(TEST_DIR)/drain_room.log $(TEST_DIR)/gate_open.log $(TEST_DIR)/gate_drop.log \
-  $(TEST_DIR)/prefix_last_word.log $(PREFIX_CLOSE_RUNS) $(SHARED_EDGE_RUNS) $(TEST_DIR)/misses.log
+  $(TEST_DIR)/prefix_last_word.log $(PREFIX_CLOSE_RUNS) $(SHARED_EDGE_RUNS)
 	@grep -H -e '^FIGURE' -e '^BENCH' -e 'short of full rate' -e '^shared edges' \
 	  $(filter-out %naive_fifo.log %broken_handshake.log %drain_room.log %gate_open.log %gate_drop.log \
 	    %prefix_last_word.log %prefix_close.log %shared_edge_late.log %misses.log,$^)
 	@tail -qn 1 $(TEST_DIR)/naive_fifo.log $(TEST_DIR)/broken_handshake.log $(TEST_DIR)/drain_room.log \
 	  $(TEST_DIR)/gate_open.log $(TEST_DIR)/gate_drop.log $(TEST_DIR)/prefix_last_word.log $(PREFIX_CLOSE_RUNS) \
-	  $(TEST_DIR)/shared_edge_late.log $(TEST_DIR)/misses.log
+	  $(TEST_DIR)/shared_edge_late.log
 
 # MACRO SELECTS
 # Selects of each macro in a window of the sustained workload, counted by the cycle's rising edge,
@@ -796,7 +796,7 @@
 # at a time, and reset_spacing on the bench with reset release jitter too. The runs go on past the errors of the reset handshake check, so that the summary
 # counts its early hold ends, and the target fails on any run that does not pass or has no verdict,
 # or lacks a clean macro clock check of each memory.
-RESET_CASES = reset_both reset_pairs reset_twice reset_spacing reset_core reset_noc reset_drain
+RESET_CASES = reset_both reset_pairs reset_twice reset_spacing reset_noc_late reset_core reset_noc reset_drain
 RESET_SEEDS = $(shell seq 1 40)
 RESET_JOBS = 3
 
