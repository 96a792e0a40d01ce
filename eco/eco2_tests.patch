--- a/Makefile
+++ b/Makefile
@@ -357,8 +357,12 @@
 SIGNOFF_CASES = workload random1 random2 random3 layers overflow credits review commands reset_core reset_noc \
   reset_drain
 PREFIX_CASES = prefix_runs prefix_flush prefix_reset_$(GRADE)
-JITTER_CASES = $(SIGNOFF_CASES) reset_pairs reset_both reset_twice reset_spacing prefix_last $(PREFIX_CASES)
+JITTER_CASES = $(SIGNOFF_CASES) reset_pairs reset_both reset_twice reset_spacing reset_noc_late prefix_last $(PREFIX_CASES)
 NAIVE_CASES = reset_core reset_noc reset_drain
+# With the core side's wait on the NoC side's hold, that hold reaches the core side before the
+# naive FIFO's cleared write pointer at seed 2, at the phase of the NoC reset that the bench's
+# player sets, so the naive FIFO passes there: a listed miss, which fails if it is ever caught.
+NAIVE_MISS_SEED = 2
 JITTER_SEEDS = 1 2 3
 JITTER_MODEL = tb/models/cbuf_sync_jitter.sv
 JITTER_SOURCES = $(filter-out rtl/cbuf_sync.sv,$(RTL_FILES)) $(JITTER_MODEL) $(BENCH_MODELS) tb/cbuf_tb_player.sv \
@@ -409,9 +413,11 @@
 	    echo "seed $$seed $$case: $$verdict"; \
 	    [ "$$verdict" != 'no verdict' ] || { tail -20 $$log; exit 1; }; \
 	    [ "$$verdict" = 'BENCH PASS' ] || failed=1; done; \
-	  [ $$failed = 1 ] || { echo "the reset cases pass on the naive FIFO with seed $$seed"; exit 1; }; \
+	  if [ $$seed = $(NAIVE_MISS_SEED) ]; then \
+	    [ $$failed = 0 ] || { echo "the naive FIFO fails with seed $$seed, where a listed miss is expected"; exit 1; }; \
+	  else [ $$failed = 1 ] || { echo "the reset cases pass on the naive FIFO with seed $$seed"; exit 1; }; fi; \
 	done > $@.new
-	echo "the reset cases fail on the naive FIFO with every seed" >> $@.new
+	echo "the reset cases fail on the naive FIFO with every seed but $(NAIVE_MISS_SEED), a listed miss" >> $@.new
 	mv $@.new $@
 
 # RESET RELEASE JITTER
@@ -438,7 +444,8 @@
 # reset_noc_reopen, a NoC reset as the fill port opens again after such a core reset, fail on the
 # RTL (README, open items). Each must end in BENCH FAIL on plain synchronizers. A pass means that
 # the miss is gone and its listing is stale, and a run without a verdict fails too.
-MISS_CASES = reset_noc_late reset_noc_reopen
+# ECO 2 mends reset_noc_late, which runs with the other reset cases here.
+MISS_CASES = reset_noc_reopen
 
 $(TEST_DIR)/misses.log: $(VERIF_DIR)/plain/Vcbuf_tb $(foreach case,$(MISS_CASES),tests/cases/$(case).hex)
 	@mkdir -p $(TEST_DIR)/misses
@@ -834,7 +841,7 @@
 # at a time, and reset_spacing on the bench with reset release jitter too. The runs go on past the errors of the reset handshake check, so that the summary
 # counts its early hold ends, and the target fails on any run that does not pass or has no verdict,
 # or lacks a clean macro clock check of each memory.
-RESET_CASES = reset_both reset_pairs reset_twice reset_spacing reset_core reset_noc reset_drain
+RESET_CASES = reset_both reset_pairs reset_twice reset_spacing reset_noc_late reset_core reset_noc reset_drain
 RESET_SEEDS = $(shell seq 1 40)
 RESET_JOBS = 3
 
