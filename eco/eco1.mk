.PHONY: eco-src eco-synth eco1 eco-backend eco-case eco-test eco-picture eco-checks eco-signoff

# ECO 1 ON RELEASE 1.0
# The fix of the fill FIFO's kept-word count and its bench case are patches on a copy of the
# project under $(ECO_BUILD)/src, so rtl/, constraints/ and flow/ still build release 1.0.
# The layout change is a scripted stage on the routed database of release 1.0.
RELEASE_BUILD = build/cbuf
ECO_BUILD = build/cbuf_eco1
ECO_SRC = $(ECO_BUILD)/src
ECO_BASE = $(ECO_BUILD)/base
ECO_PATCHES = eco/reset_twice.patch eco/fill_restart.patch
ECO_CASE_PATCHES = eco/reset_twice.patch
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_COPY_EXCLUDES = --exclude=./build --exclude=./.git --exclude=./runs --exclude=./views --exclude=./doc/images

# Make calls itself on the ECO's build folder for the steps that it shares with the release,
# and these rules are left out there.
ifeq ($(BUILD),$(RELEASE_BUILD))

# PATCHED COPIES
# src is release 1.0 with the case and the fix, base is release 1.0 with the case alone.
# Each copy is made again whenever the project or a patch changes.
$(STAMPS)/eco_src.sha: FORCE
	$(call stamp,$(shell git ls-files 2> /dev/null | grep -v -e '^runs/' -e '^views/' -e '^doc/images/') $(ECO_PATCHES))

# $(call eco_copy,FOLDER,PATCHES)
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	tar $(ECO_COPY_EXCLUDES) -cf - . | tar -xf - -C $(1)
	for patch in $(2); do patch -s -d $(1) -p1 < $$patch || exit 1; done
endef

$(ECO_SRC)/.done: $(STAMPS)/eco_src.sha
	$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))
	touch $@

$(ECO_BASE)/.done: $(STAMPS)/eco_src.sha
	$(call eco_copy,$(ECO_BASE),$(ECO_CASE_PATCHES))
	touch $@

eco-src: $(ECO_SRC)/.done $(ECO_BASE)/.done

# RESYNTHESIS
# The patched RTL through the same synthesis, for the sign-off equivalence and as hints for
# the final one. Its netlist is not laid out: the stage below makes the same change by hand.
eco-synth: $(ECO_SRC)/.done $(KIT_DONE)
	$(MAKE) BUILD=$(ECO_BUILD) RTL_FILES='$(ECO_RTL)' synth

# ECO STAGE
# From the routed database of release 1.0 to a routed, filled database with the fix.
ECO_STAGE_INPUTS = $(BUILD)/final.odb $(REPORTS)/scan_order.txt eco/eco1.tcl flow/scenes.tcl $(FUNC_SDC) $(SHIFT_SDC)

eco1: $(ECO_BUILD)/final.odb

$(STAMPS)/eco1.sha: $(BUILD)/final.odb FORCE
	$(call stamp,$(ECO_STAGE_INPUTS),$(LAYOUT_DONT_USE) $(ROUTE_THREADS))

$(ECO_BUILD)/final.odb: private THREADS = $(ROUTE_THREADS)
$(ECO_BUILD)/final.odb: $(STAMPS)/eco1.sha
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	FLOW_DIR=flow STAGE_INPUT=$(BUILD)/final.odb STAGE_ODB=$@ STAGE_DEF=$(ECO_BUILD)/final.def \
	  STAGE_NETLIST=$(ECO_BUILD)/final.v REPORTS=$(ECO_BUILD)/reports \
	  ECO_CHAINS_IN=$(REPORTS)/scan_order.txt ECO_CHAINS_OUT=$(ECO_BUILD)/reports/scan_order.txt \
	  $(TIMED) $(ECO_BUILD)/logs/eco1.time $(PLACE_ROUTE) -log $(ECO_BUILD)/logs/eco1.log eco/eco1.tcl > /dev/null \
	  || { tail -20 $(ECO_BUILD)/logs/eco1.log; exit 1; }

# THE FAILING CASE ON RELEASE 1.0
# reset_twice with jitter seeds 1 to 40 and on plain synchronizers, and the extended
# reset_core of the sign-off bench, on release 1.0 with the case alone. Every run must end
# in BENCH FAIL. The first fault of each reset_twice run is listed, with what the port showed.
ECO_CASE_LOG = $(ECO_BUILD)/reports/case_on_1_0.txt

eco-case: $(ECO_CASE_LOG)
	@tail -n 1 $<

$(ECO_CASE_LOG): $(ECO_BASE)/.done scripts/reset_seeds.sh
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BASE)/build/cbuf/reports/test
	$(MAKE) -C $(ECO_BASE) build/cbuf/verif/jitter/Vcbuf_tb build/cbuf/verif/plain/Vcbuf_tb THREADS=$(THREADS)
	cd $(ECO_BASE) && scripts/reset_seeds.sh --jobs $(THREADS) --out build/cbuf/reports/test/case_on_1_0 \
	  --period $(BENCH_PERIOD_NS) --jitter build/cbuf/verif/jitter/Vcbuf_tb --plain build/cbuf/verif/plain/Vcbuf_tb \
	  --seeds '$(RESET_SEEDS)' reset_twice > build/cbuf/reports/test/case_on_1_0.txt || true
	cd $(ECO_BASE) && build/cbuf/verif/plain/Vcbuf_tb +test=reset_core +period_ns=$(BENCH_PERIOD_NS) \
	  > build/cbuf/reports/test/case_on_1_0/reset_core_plain.log 2>&1 || true
	{ for log in $(ECO_BASE)/build/cbuf/reports/test/case_on_1_0/*.log; do \
	    verdict=$$(tail -n 12 $$log | grep -x -e 'BENCH PASS' -e 'BENCH FAIL' || echo 'no verdict'); \
	    first=$$(grep -m1 -A2 -E '^[0-9.]+ ns: ' $$log | tr -s ' ' | tr '\n' ' '); \
	    printf '%-26s %-11s %s\n' "$$(basename $$log .log)" "$$verdict" "$$first"; done; } > $@.new
	@if grep -v -q ' BENCH FAIL ' $@.new || [ "$$(wc -l < $@.new)" != 42 ]; then \
	  cat $@.new; echo "the case does not fail in every run on release 1.0"; exit 1; fi
	echo "release 1.0 fails reset_twice with seeds 1 to 40 and plain, and the extended reset_core" >> $@.new
	mv $@.new $@

# TESTS OF THE PATCHED COPY
# The own benches and the reset seeds, reset_twice among them, on the fixed RTL.
eco-test: $(ECO_SRC)/.done
	$(MAKE) -C $(ECO_SRC) test reset-seeds THREADS=$(THREADS)

# BACK END OF THE ECO
# The steps after the layout are those of the release, run by make on the ECO's build folder
# with its database taken as made. Their results are removed first whenever the database or
# the resynthesized netlist is newer, since make is told not to look behind the database.
ECO_SHARED = BUILD=$(ECO_BUILD) RTL_FILES='$(ECO_RTL)' -o $(ECO_BUILD)/final.odb

eco-backend: $(ECO_BUILD)/backend.done

$(ECO_BUILD)/backend.done: $(ECO_BUILD)/final.odb eco-synth
	@if [ ! -f $@ ] || [ $(ECO_BUILD)/final.odb -nt $@ ] || [ $(ECO_BUILD)/synth/cbuf_synth.v -nt $@ ]; then \
	  rm -rf $(ECO_BUILD)/views $(ECO_BUILD)/final.gds $(ECO_BUILD)/model_check $(ECO_BUILD)/equivalence_final \
	    $(ECO_BUILD)/reports/final_summary.txt $(ECO_BUILD)/reports/final.png $(ECO_BUILD)/reports/density.png \
	    $(ECO_BUILD)/reports/hold_buffers.txt $(ECO_BUILD)/reports/checks; fi
	$(MAKE) $(ECO_SHARED) backend
	touch $@

# PICTURE OF THE CHANGE
# The new cells, framed, on M1 to M4 of the ECO's GDS.
ECO_CELLS = ^(eco1_|u_fill_fifo\.g_framing\.peer_running)

eco-picture: $(ECO_BUILD)/reports/eco1_cells.png

$(ECO_BUILD)/reports/eco1_cells.png: $(ECO_BUILD)/backend.done eco/eco1_picture.py
	$(LAYOUT_PYTHON) eco/eco1_picture.py --gds $(ECO_BUILD)/final.gds --def $(ECO_BUILD)/final.def \
	  --lef $(CELL_LEF_FILES) --cells '$(ECO_CELLS)' --out $@

# OWN CHECKS AND SIGN-OFF OF THE ECO
eco-checks: $(ECO_BUILD)/backend.done
	$(MAKE) $(ECO_SHARED) checks-final scan-shift-final

eco-signoff: eco-case eco-backend eco-picture
	status=0; signoff run signoff/cbuf_eco1.toml -j 8 || status=$$?; \
	$(MAKE) eco-test eco-checks || status=1; exit $$status

endif
