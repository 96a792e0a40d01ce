.PHONY: eco2-src eco2-synth eco2 eco2-backend eco2-case eco2-test eco2-picture eco2-checks eco2-signoff

# ECO 2 ON RELEASES 2.2, 3.0 AND 4.1
# The wait of each FIFO's core side on its NoC side's hold, with its case and its constraints,
# as patches on one copy of the project under build/eco2/src, so that rtl/, constraints/ and
# flow/ still build the three releases. The layout change is a metal-only stage on each level's
# routed database, with spare cells of its base layers.
ECO2_SRC = build/eco2/src
ECO2_PATCHES = eco/noc_late_hold.patch eco/noc_late_formal.patch eco/eco2_sdc.patch eco/eco2_tests.patch
ECO2_COPY_EXCLUDES = --exclude=./build --exclude=./.git --exclude=./runs --exclude=./views --exclude=./doc/images
ECO2_BASE_cbuf_1200 = build/cbuf
ECO2_BASE_cbuf_1200_compact = build/cbuf_1200_compact
ECO2_BASE_cbuf_1333 = build/cbuf_1333
ECO2_RELEASE_cbuf_1200 = 2.3
ECO2_RELEASE_cbuf_1200_compact = 3.1
ECO2_RELEASE_cbuf_1333 = 4.2
ECO2_BASE = $(ECO2_BASE_$(LEVEL))
ECO2_BUILD = $(ECO2_BASE)_eco2
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_FUNC_SDC = $(ECO2_SRC)/$(FUNC_SDC)
ECO2_SHIFT_SDC = $(ECO2_SRC)/$(SHIFT_SDC)
ECO2_CONFIG = signoff/$(LEVEL)_eco2.toml

# Make calls itself on the ECO's build folder for the steps that it shares with the release,
# and these rules are left out there.
ifeq ($(BUILD),$(ECO2_BASE))

# PATCHED COPY
# Made again whenever the project or a patch changes. The levels share it, so make runs of
# two levels must not start together while it is stale.
build/eco2/src.sha: FORCE
	$(call stamp,$(shell git ls-files 2> /dev/null | grep -v -e '^runs/' -e '^views/' -e '^doc/images/') $(ECO2_PATCHES))

$(ECO2_SRC)/.done: build/eco2/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	tar $(ECO2_COPY_EXCLUDES) -cf - . | tar -xf - -C $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 < $$patch || exit 1; done
	touch $@

eco2-src: $(ECO2_SRC)/.done

# RESYNTHESIS
# The patched RTL through the same synthesis, as the reference of the equivalence checks. Its
# netlist is not laid out. It reads the release's SDC, since the patched one names the spare
# synchronizers of the layout, which this netlist does not have.
eco2-synth: $(ECO2_SRC)/.done $(KIT_DONE)
	$(MAKE) BUILD=$(ECO2_BUILD) RTL_FILES='$(ECO2_RTL)' synth

# ECO STAGE
# The hold nets are found by their function in the release's netlist, and the stage connects
# spares to them on the release's routed database.
ECO2_NETS = $(ECO2_BUILD)/reports/eco2_nets.tcl
ECO2_STAGE_INPUTS = $(BUILD)/final.odb $(ECO2_NETS) eco/eco2.tcl flow/scenes.tcl flow/spares.tcl \
  $(FUNC_SDC) $(SHIFT_SDC) $(ECO2_FUNC_SDC) $(ECO2_SHIFT_SDC)

$(ECO2_NETS): $(BUILD)/final.odb eco/eco2_nets.py
	@mkdir -p $(dir $@)
	python3 eco/eco2_nets.py --netlist $(BUILD)/final.v --out $@ $(filter-out %_SRAM_%,$(LIB_FILES_SS)) \
	  > $(ECO2_BUILD)/reports/eco2_nets.log || { cat $(ECO2_BUILD)/reports/eco2_nets.log; exit 1; }

eco2: $(ECO2_BUILD)/final.odb

$(STAMPS)/eco2_$(LEVEL).sha: $(BUILD)/final.odb $(ECO2_NETS) $(ECO2_SRC)/.done FORCE
	$(call stamp,$(ECO2_STAGE_INPUTS),$(LAYOUT_DONT_USE) $(ROUTE_THREADS))

$(ECO2_BUILD)/final.odb: private THREADS = $(ROUTE_THREADS)
$(ECO2_BUILD)/final.odb: $(STAMPS)/eco2_$(LEVEL).sha
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports
	cp $(REPORTS)/scan_order.txt $(ECO2_BUILD)/reports/scan_order.txt
	FLOW_DIR=flow STAGE_INPUT=$(BUILD)/final.odb STAGE_ODB=$@ STAGE_DEF=$(ECO2_BUILD)/final.def \
	  STAGE_NETLIST=$(ECO2_BUILD)/final.v REPORTS=$(ECO2_BUILD)/reports ECO_NETS=$(ECO2_NETS) \
	  ECO_FUNC_SDC=$(ECO2_FUNC_SDC) ECO_SHIFT_SDC=$(ECO2_SHIFT_SDC) \
	  $(TIMED) $(ECO2_BUILD)/logs/eco2.time $(PLACE_ROUTE) -log $(ECO2_BUILD)/logs/eco2.log eco/eco2.tcl > /dev/null \
	  || { tail -20 $(ECO2_BUILD)/logs/eco2.log; exit 1; }
	awk '/^spare_/ { print $$1 }' $(ECO2_BUILD)/reports/eco2.txt > $(ECO2_BUILD)/reports/spares_used.txt

# THE CASE ON THE PATCHED COPY
# reset_noc_late on plain synchronizers and with the jitter seeds of make test, at the level's
# core period. Each run must pass, with its own checks.
ECO2_CASE_LOGS = $(TEST_DIR)/plain/reset_noc_late.log \
  $(foreach seed,$(JITTER_SEEDS),$(TEST_DIR)/jitter/reset_noc_late_seed$(seed).log)

eco2-case: $(ECO2_SRC)/.done
	$(MAKE) -C $(ECO2_SRC) LEVEL=$(LEVEL) THREADS=$(THREADS) $(ECO2_CASE_LOGS)
	@grep -H -x 'BENCH PASS' $(addprefix $(ECO2_SRC)/,$(ECO2_CASE_LOGS))

# TESTS OF THE PATCHED COPY
# The own benches, the reset seeds with reset_noc_late among the cases, and the handshake proofs
# on the mended RTL at the level's core period.
eco2-test: $(ECO2_SRC)/.done
	$(MAKE) -C $(ECO2_SRC) LEVEL=$(LEVEL) THREADS=$(THREADS) test reset-seeds
	$(MAKE) -C $(ECO2_SRC) LEVEL=$(LEVEL) -j 5 formal

# BACK END OF THE ECO
# The steps after the layout are those of the release, run by make on the ECO's build folder
# with its database taken as made and the patched SDC files. The equivalence of the final
# netlist goes through the resynthesized netlist, since the layout descends from the release's
# synthesis. The results are removed first whenever the database or the resynthesized netlist
# is newer, since make is told not to look behind the database.
ECO2_SHARED = BUILD=$(ECO2_BUILD) RTL_FILES='$(ECO2_RTL)' FUNC_SDC=$(ECO2_FUNC_SDC) SHIFT_SDC=$(ECO2_SHIFT_SDC) \
  LEVEL_SHIFT_SDC=$(ECO2_SHIFT_SDC) RELEASE=$(ECO2_RELEASE_$(LEVEL)) USED_SPARES=$(ECO2_BUILD)/reports/spares_used.txt \
  EQUIVALENCE_JOB=$(ECO_EQUIVALENCE_JOB) -o $(ECO2_BUILD)/final.odb

eco2-backend: $(ECO2_BUILD)/backend.done

$(ECO2_BUILD)/backend.done: $(ECO2_BUILD)/final.odb eco2-synth
	@if [ ! -f $@ ] || [ $(ECO2_BUILD)/final.odb -nt $@ ] || [ $(ECO2_BUILD)/synth/cbuf_synth.v -nt $@ ]; then \
	  rm -rf $(ECO2_BUILD)/views $(ECO2_BUILD)/handoff $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/model_check \
	    $(ECO2_BUILD)/equivalence_final $(ECO2_BUILD)/activity $(ECO2_BUILD)/reports/final_summary.txt \
	    $(ECO2_BUILD)/reports/final.png $(ECO2_BUILD)/reports/density.png $(ECO2_BUILD)/reports/final_power.txt \
	    $(ECO2_BUILD)/reports/hold_buffers.txt $(ECO2_BUILD)/reports/spare_cells.txt $(ECO2_BUILD)/reports/checks; fi
	$(MAKE) $(ECO2_SHARED) backend
	touch $@

# PICTURE OF THE CHANGE
# The die with the spares in use and the wires of the new nets.
eco2-picture: $(ECO2_BUILD)/reports/eco2.png

$(ECO2_BUILD)/reports/eco2.png: $(ECO2_BUILD)/final.odb eco/eco2_picture.py flow/picture.py
	python3 eco/eco2_picture.py --def $(ECO2_BUILD)/final.def --lef $(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES) \
	  --used $(ECO2_BUILD)/reports/spares_used.txt --out $@

# OWN CHECKS AND SIGN-OFF OF THE ECO
eco2-checks: $(ECO2_BUILD)/backend.done
	$(MAKE) $(ECO2_SHARED) checks-final scan-shift-final

# The derivative shares the RTL and core period of cbuf_1200, whose sign-off runs the tests of
# the patched copy, as the levels' own sign-off checks do.
ECO2_TESTS = $(if $(filter $(LEVEL),$(PERIOD_LEVELS)),eco2-test)

# ECO2_SIGNOFF_FLAGS = --release holds the run to the release bars.
ECO2_SIGNOFF_FLAGS ?=

eco2-signoff: eco2-backend eco2-picture
	status=0; signoff run $(ECO2_CONFIG) $(ECO2_SIGNOFF_FLAGS) -j 8 || status=$$?; \
	$(MAKE) $(ECO2_TESTS) eco2-checks || status=1; exit $$status

endif
