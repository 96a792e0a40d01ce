include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: all check-docs kit synth floorplan pdn scan global place report families picture spares-picture equivalence ci-flow test credit-grid checks \
  check-faults check-memory-map ci reset-seeds spacing-sweep noc-late-mend formal \
  signoff-ci scan-shift checks-final scan-shift-final macro-selects power-table times clean FORCE

THREADS ?= 4

# LEVELS
# The project signs off three levels: cbuf_1200, the block on the requirements' outline,
# cbuf_1200_compact, its compact derivative, and cbuf_1333, the 1.333 GHz speed grade on
# cbuf_1200's outline. LEVEL picks the one that a make run builds; each has a make file under
# levels/ that names its build folder, design file, sign-off configuration, outline targets,
# settings and release. The design file gives the clock periods to synthesis, the SDC files,
# the flow and the benches, design.json unless the level names another.
LEVELS = cbuf_1200 cbuf_1200_compact cbuf_1333
LEVEL ?= cbuf_1200
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
include levels/$(LEVEL).mk
DESIGN_FILE ?= design.json
# $(call DESIGN_PERIOD_PS,PORT): the period of the clock on that port in the design file, in ps
DESIGN_PERIOD_PS = $(shell python3 -c 'import json; print(round(1000 * next(clock["period_ns"] for clock in json.load(open("$(DESIGN_FILE)"))["clocks"] if clock["port"] == "$(1)")))')
LEVEL_FILES = $(sort $(LEVEL_TARGETS) $(LEVEL_SETTINGS))
export LEVEL_TARGETS LEVEL_SETTINGS DESIGN_FILE
STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
TIMED = /usr/bin/time -f %e -o

all: ci-flow picture equivalence

# CONTENT STAMPS
# HOOKS
# The procedures that every stage loads, and the hooks that the given scripts source by
# their flow_hook calls, in the folder that FLOW_HOOKS names. A stage's stamp hashes them,
# so that an edited hook rebuilds the stage.
hooks_of = flow/hooks.tcl flow/spares.tcl $(if $(FLOW_HOOKS),$(addprefix $(FLOW_HOOKS)/,$(addsuffix .tcl,$(sort \
  $(shell sed -n 's/.*flow_hook \([a-z_0-9]*\).*/\1/p' $(1))))))

# A step runs again only when the content of its inputs or its settings changes: each
# stamp holds their sums and is rewritten only when these differ.
# The levels share the kit's stamp, so the new sums go to a file of the make run's own.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(strip $(2)) $(TOOL_VERSIONS)'; } > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; \
	  echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# KIT
KIT_DIR = build/kit/asap7
KIT_DONE = $(KIT_DIR)/kit.done
LIB = $(KIT_DIR)/lib/NLDM
VTS = LVT SLVT
LIB_FILES_SS = $(foreach vt,$(VTS),\
  $(LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_64x21
MACRO_LIB_FILES = $(foreach macro,$(MACROS),$(LIB)/$(macro).lib)
TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF_FILES = $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEF_FILES = $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
export KIT_DIR LIB_FILES_SS MACRO_LIB_FILES TECH_LEF CELL_LEF_FILES MACRO_LEF_FILES THREADS

kit: $(KIT_DONE)

build/kit/asap7.sha: FORCE
	$(call stamp,flow/kit_setup.sh,$(FLOW_HOME))

$(KIT_DONE): build/kit/asap7.sha
	flow/kit_setup.sh $(KIT_DIR)
	touch $@

# SYNTHESIS
# The design file picks the grade's options, a package under rtl/grade that follows cbuf_pkg.
GRADE_FILE := $(shell python3 -c 'import json; print(*[name for name in json.load(open("$(DESIGN_FILE)"))["files"] if name.startswith("rtl/grade/")])')
ifneq ($(words $(GRADE_FILE)),1)
$(error $(DESIGN_FILE) must name one file under rtl/grade)
endif
GRADE = $(patsubst cbuf_grade_%.sv,%,$(notdir $(GRADE_FILE)))
# Each level sets its own list, since a make run for another level passes RTL_FILES down to it.
RTL_FILES := rtl/cbuf_pkg.sv $(GRADE_FILE) $(filter-out rtl/cbuf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/cbuf_func.sdc
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*
SLVT_LIMIT = 32
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/cbuf_synth.v
export RTL_FILES FUNC_SDC DONT_USE_CELLS SYNTH_DIR

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha: $(KIT_DONE) FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(DESIGN_FILE) $(SYNTH_SCRIPT) build/kit/asap7.sha,$(DONT_USE_CELLS) $(VTS))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_SDC=$(FUNC_SDC) $(TIMED) $(LOGS)/synth.time $(SYNTHESIZE) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E '$(SYNTH_FAULTS)' $(SYNTH_DIR)/synth.log; then echo "synthesis could not run every constraint"; rm -f $@; exit 1; fi
	flow/cell_count.sh $@ $(SLVT_LIMIT) | tee $(SYNTH_DIR)/cell_count.txt

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF where
# a tool that cannot read the router's database follows.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*
export LAYOUT_DONT_USE

# $(call layout_stage,SCRIPT,OUTPUT,INPUT)
define layout_stage
$(STAMPS)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) flow/$(1).tcl flow/load.tcl flow/timing_setup.tcl $$(call hooks_of,flow/$(1).tcl flow/load.tcl flow/timing_setup.tcl) \
	  $(FUNC_SDC) $(DESIGN_FILE) $(LEVEL_FILES),$(LAYOUT_DONT_USE))

$(BUILD)/$(2).odb: $(STAMPS)/$(2).sha
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE_INPUT=$(3) STAGE_ODB=$$@ STAGE_DEF=$(BUILD)/$(2).def STAGE_NETLIST=$(BUILD)/$(2).v REPORTS=$(REPORTS) \
	  $(TIMED) $(LOGS)/$(1).time $$(PLACE_ROUTE) -log $(LOGS)/$(1).log flow/$(1).tcl > /dev/null \
	  || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,pdn,pdn,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,scan_swap,$(BUILD)/pdn.odb))
$(eval $(call layout_stage,global_place,global_place,$(BUILD)/scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(BUILD)/global_place.odb))
$(eval $(call layout_stage,place,placed,$(BUILD)/scan_stitch.odb))

floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan_swap.odb
global: $(BUILD)/scan_stitch.odb
place: $(BUILD)/placed.odb

# PLACED REPORT AND CHECKS
# The report fails on an unconstrained endpoint, an unclocked register, an illegal cell or
# macro, a supply cut off or too many SLVT cells, and the log check on constraints that
# match nothing.
report ci-flow: $(REPORTS)/placed_summary.txt

$(STAMPS)/report.sha: $(BUILD)/placed.odb FORCE
	$(call stamp,$(BUILD)/placed.odb flow/report.tcl flow/load.tcl flow/timing_setup.tcl \
	  $(call hooks_of,flow/report.tcl flow/load.tcl flow/timing_setup.tcl) $(FUNC_SDC) $(DESIGN_FILE),$(SLVT_LIMIT))

$(REPORTS)/placed_summary.txt: $(STAMPS)/report.sha
	STAGE_INPUT=$(BUILD)/placed.odb REPORTS=$(REPORTS) SLVT_LIMIT=$(SLVT_LIMIT) \
	  $(TIMED) $(LOGS)/report.time $(PLACE_ROUTE) -log $(LOGS)/report.log flow/report.tcl > /dev/null \
	  || { tail -30 $(LOGS)/report.log; exit 1; }
	@test -s $(LOGS)/report.log
	@if grep -E '$(PLACE_ROUTE_FAULTS)' $(LOGS)/report.log; then \
	  echo "the constraints name objects or clocks that the design lacks"; rm -f $@; exit 1; fi

# PATH FAMILIES
# Endpoints under a setup slack at SS in func, grouped by start and end register, after
# placement with ideal clocks and after the clock tree with propagated ones.
FAMILY_SLACK_PS ?= 42
FAMILY_STAGES = placed tree_repair

families: $(foreach stage,$(FAMILY_STAGES),$(REPORTS)/families_$(stage).txt)
	@head -qn 12 $^

$(REPORTS)/families_%.txt: $(BUILD)/%.odb scripts/path_families.tcl $(call hooks_of,flow/load.tcl)
	@mkdir -p $(REPORTS) $(LOGS)
	STAGE_INPUT=$< FAMILY_SLACK_PS=$(FAMILY_SLACK_PS) FAMILY_REPORT=$@ $(if $(filter-out placed,$*),CLOCK_TREE_BUILT=1) \
	  $(PLACE_ROUTE) -log $(LOGS)/families_$*.log scripts/path_families.tcl > /dev/null \
	  || { tail -20 $(LOGS)/families_$*.log; exit 1; }

# PICTURE
picture: $(REPORTS)/placed.png

$(REPORTS)/placed.png: $(BUILD)/placed.odb flow/picture.py
	python3 flow/picture.py --def $(BUILD)/placed.def --lef $(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES) \
	  --out $@ > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# The final placement with each spare cluster framed.
spares-picture: $(REPORTS)/spares.png

$(REPORTS)/spares.png: $(BUILD)/final.odb flow/picture.py
	python3 flow/picture.py --def $(BUILD)/final.def --lef $(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES) \
	  --spares --width 700 --out $@ > $(LOGS)/spares_picture.log 2>&1 || { tail -20 $(LOGS)/spares_picture.log; exit 1; }

# EQUIVALENCE
# The placed netlist against the RTL, with the stages of synthesis as hints.
EQ_DIR = $(BUILD)/equivalence

equivalence: $(EQ_DIR)/verdict.txt

$(STAMPS)/equivalence.sha: $(BUILD)/placed.odb FORCE
	$(call stamp,$(BUILD)/placed.v $(RTL_FILES) $(EQUIVALENCE_JOB))

$(EQ_DIR)/verdict.txt: $(STAMPS)/equivalence.sha
	$(TIMED) $(LOGS)/equivalence.time $(EQUIVALENCE_JOB) $(EQ_DIR) $(BUILD)/placed.v $(SYNTH_DIR)/stages > $(LOGS)/equivalence.log 2>&1 \
	  || { tail -5 $(LOGS)/equivalence.log; exit 1; }
	tail -1 $(LOGS)/equivalence.log > $@

# BENCHES
# The project's own testbenches, besides the sign-off bench. A run passes only when BENCH
# PASS is among its last lines, since a two-state build prints its report after it. The macro
# clock check's lines, which also come after it, are left out of that count.
#
# Every bench of the RTL binds the FIFO reset handshake check into both FIFOs. It prints a line
# for each FIFO at the end, and a run without both lines, or with an early hold end or a fault of
# the check in them, fails. The sign-off bench does not carry it, since that bench may not reach
# inside the design and also runs on netlists, which have no FIFO module.
#
# The macro clock check is bound into every memory wrapper in the same way. In each core cycle
# its macro's clock must rise once if the wrapper's ce or scan_en is high and not at all if
# neither is, and a run fails without a line of 0 faults for each of the 18 macros.
#
# The prefix close check is bound into the compressor in the same way. It fails a run in which a
# prefix write is set up in or after the cycle in which its output's closed is high, and a run
# without its line of 0 faults fails.
#
# The benches are keyed to the grade's RTL and the core period, not to levels: each level runs
# them at the core period of its design file, into build/bench/GRADE/PERIOD, so that levels of one
# grade and period share their runs. The bench builds do not depend on the period and are shared
# by the levels of a grade in build/verif/GRADE; bench-builds makes them, ahead of period sets that
# run side by side.
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print("%.3f" % next(clock["period_ns"] for clock in json.load(open("$(DESIGN_FILE)"))["clocks"] if clock["port"] == "core_clk"))')
BENCH_DIR = build/bench/$(GRADE)/$(BENCH_PERIOD_NS)
TEST_DIR = $(BENCH_DIR)/test
VERIF_DIR = build/verif/$(GRADE)
BENCH_STAMPS = $(VERIF_DIR)/stamps
LAYOUT_TEST_DIR = $(REPORTS)/test
LAYOUT_VERIF_DIR = $(BUILD)/verif
BENCH_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x21.sv \
  tb/models/ICGx2_ASAP7_75t_L.sv
BENCH_CHECKS = tb/cbuf_fifo_reset_check.sv tb/cbuf_macro_clock_check.sv tb/cbuf_prefix_close_check.sv
BENCH_SOURCES = $(RTL_FILES) $(BENCH_MODELS) tb/cbuf_tb_player.sv $(BENCH_CHECKS)
BENCH_TAIL = grep -v -e '^macro clock check ' -e '^macro selects '

define bench_passed
	@$(BENCH_TAIL) $@ | tail -n 8 | grep -qx 'BENCH PASS' || { tail -20 $@; echo "$@ does not end in BENCH PASS"; exit 1; }
endef

define handshake_checked
	@for fifo in u_fill_fifo u_drain_fifo; do \
	  grep -q "^reset handshake check .*\.$$fifo: .*, 0 early, 0 faults$$" $@ || { grep -e 'hold fell' -e "check .*\.$$fifo" $@ \
	    | head -5; echo "$@ has no clean reset handshake check of $$fifo"; exit 1; }; done
endef

MACRO_MEMORIES = $(foreach bank,0 1 2 3,u_index.g_bank[$(bank)].u_bank) \
  $(foreach lane,0 1 2 3,g_lane[$(lane)].u_lane.u_base g_lane[$(lane)].u_lane.u_delta) \
  $(foreach act,0 1,g_act[$(act)].u_act.u_prefix g_act[$(act)].u_act.u_line_lo g_act[$(act)].u_act.u_line_hi)
MACRO_CLEAN = [1-9][0-9]* cycles, [0-9]* selects, [0-9]* edges, 0 faults$$

# Any line of the check besides the clean ones is an error line, so the count of all its lines
# must equal the number of macros.
define macro_clock_checked
	@for memory in $(foreach memory,$(MACRO_MEMORIES),'$(memory)'); do \
	  pattern=$$(printf '%s' "$$memory" | sed 's/[].[]/\\&/g'); \
	  grep -q "^macro clock check cbuf\.$$pattern: "'$(MACRO_CLEAN)' $@ \
	    || { echo "$@ has no clean macro clock check of $$memory"; exit 1; }; done
	@[ "$$(grep -c 'macro clock check ' $@)" = $(words $(MACRO_MEMORIES)) ] || { grep 'macro clock check ' $@ \
	  | grep -v '$(MACRO_CLEAN)' | head -5 || true; echo "$@ shows faults of the macro clock check or lines of other memories"; exit 1; }
endef

define prefix_close_checked
	@grep -q '^prefix close check cbuf\.u_compress: [0-9]* outputs closed, [0-9]* prefix writes, 0 faults$$' $@ \
	  || { grep 'prefix close check' $@ | head -5; echo "$@ has no clean prefix close check"; exit 1; }
endef

# $(call bench_build,NAME,TOP,SOURCES,OPTIONS)
define bench_build
$(BENCH_STAMPS)/bench_$(1).sha: FORCE
	$$(call stamp,$(3) tb/$(2).sv,$(BENCH_BUILD) $(4) $$(BENCH_VERSIONS))

BENCH_BUILDS += $(VERIF_DIR)/$(1)/V$(2)

$(VERIF_DIR)/$(1)/V$(2): $(BENCH_STAMPS)/bench_$(1).sha
	@mkdir -p $(VERIF_DIR)
	$(BENCH_BUILD) $(4) --top-module $(2) -Mdir $(VERIF_DIR)/$(1) $(3) tb/$(2).sv > $(VERIF_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(VERIF_DIR)/$(1).log; exit 1; }
	touch $$@
endef

$(eval $(call bench_build,latency,cbuf_latency_tb,$(BENCH_SOURCES)))

$(TEST_DIR)/latency.log: $(VERIF_DIR)/latency/Vcbuf_latency_tb tests/cases/latency.hex
	@mkdir -p $(TEST_DIR)
	$< +case=latency +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1
	$(bench_passed)
	$(handshake_checked)
	$(macro_clock_checked)
	$(prefix_close_checked)

# DEPTH BENCH
# The issue buffer must hold at depth 2 under any credit pattern. With every credit back at
# e = 4 the operand port must keep full rate at depth 7 and fall short at depth 6. The grid of
# depths and delays is measured by make credit-grid, outside CI.
GRID_DEPTHS = 2 3 4 5 6 7 8
GRID_DELAYS = 0 1 2 3 4 5

$(foreach depth,$(GRID_DEPTHS),\
  $(eval $(call bench_build,depth$(depth),cbuf_depth_tb,$(BENCH_SOURCES),-GISSUE_DEPTH=$(depth))))

# $(call depth_run,DEPTH,RATE)
define depth_run
$(TEST_DIR)/depth$(1)_%.log: $(VERIF_DIR)/depth$(1)/Vcbuf_depth_tb tests/cases/%.hex
	@mkdir -p $(TEST_DIR)
	$$< +test=$$* +rate=$(2) +period_ns=$(BENCH_PERIOD_NS) > $$@ 2>&1
	$$(bench_passed)
	$$(handshake_checked)
	$$(macro_clock_checked)
	$$(prefix_close_checked)
endef

$(eval $(call depth_run,2,free))
$(eval $(call depth_run,6,short))
$(eval $(call depth_run,7,full))

credit-grid: $(BENCH_DIR)/credit_grid.txt
	@cat $<

$(BENCH_DIR)/credit_grid.txt: $(foreach depth,$(GRID_DEPTHS),$(VERIF_DIR)/depth$(depth)/Vcbuf_depth_tb) \
  tests/cases/workload.hex
	@mkdir -p $(TEST_DIR)/grid
	{ printf 'depth'; for delay in $(GRID_DELAYS); do printf '  e=%-4s' $$delay; done; echo; \
	  for depth in $(GRID_DEPTHS); do printf '%-5s' $$depth; for delay in $(GRID_DELAYS); do \
	    log=$(TEST_DIR)/grid/depth$${depth}_e$$delay.log; \
	    $(VERIF_DIR)/depth$$depth/Vcbuf_depth_tb +test=workload +credit_delay=$$delay +rate=free \
	      +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	    rate=$$(sed -n 's/^FIGURE op_per_kcycle //p' $$log); \
	    $(BENCH_TAIL) $$log | tail -n 8 | grep -qx 'BENCH PASS' && [ -n "$$rate" ] \
	      || { echo "$$log: no passing run" >&2; exit 1; }; \
	    printf '  %-6s' $$rate; done; echo; done; } > $@.new
	mv $@.new $@

# JITTERED SYNCHRONIZERS
# The sign-off bench with a synchronizer model in which each change of each bit arrives after
# two or three edges at random, on every sign-off case with three seeds. The reset cases must
# fail on a copy of the FIFO whose write pointer takes its domain's reset at once. A read
# pointer cleared the same way shows at no port, so no copy of it is run. In the fill FIFO the
# NoC side holds from the second edge of a core reset, before the cleared pointer can arrive,
# and in the drain FIFO the core side is either in reset itself or loses to the NoC reset every
# word that it writes meanwhile. reset_pairs, two short core resets in one FIFO handshake, runs
# only here, since synchronizers of a fixed two edges never show its hazard. reset_both, a reset
# of both domains as the handshake of a core reset ends, runs here as well, and so does
# reset_twice, a second core reset while the fill FIFO still holds for the first, and reset_spacing,
# second core resets from the interface's spacing after the release of the first to past the hold.
# prefix_last, whose
# outputs end on an even window through an odd count or an overflow at an odd window, is an own case
# too, and so are the cases of the prefix cut. prefix_runs has passes that end on either parity,
# credit stalls inside a row and runs right after their buffer's output closes. prefix_flush reads
# odd outputs as they close, rejects reads while a word is held, keeps the word across a NoC reset
# and overflows at odd counts. A core reset loses a held word in the 1.333 GHz grade, so
# prefix_reset has a file for each grade and runs with its own. Every case also runs once on plain
# synchronizers, for the reset handshake check.
SIGNOFF_CASES = workload random1 random2 random3 layers overflow credits review commands reset_core reset_noc \
  reset_drain
PREFIX_CASES = prefix_runs prefix_flush prefix_reset_$(GRADE)
JITTER_CASES = $(SIGNOFF_CASES) reset_pairs reset_both reset_twice reset_spacing prefix_last $(PREFIX_CASES)
NAIVE_CASES = reset_core reset_noc reset_drain
JITTER_SEEDS = 1 2 3
JITTER_MODEL = tb/models/cbuf_sync_jitter.sv
JITTER_SOURCES = $(filter-out rtl/cbuf_sync.sv,$(RTL_FILES)) $(JITTER_MODEL) $(BENCH_MODELS) tb/cbuf_tb_player.sv \
  $(BENCH_CHECKS)
JITTER_LOGS = $(foreach case,$(JITTER_CASES),$(foreach seed,$(JITTER_SEEDS),$(TEST_DIR)/jitter/$(case)_seed$(seed).log))
PLAIN_LOGS = $(foreach case,$(JITTER_CASES),$(TEST_DIR)/plain/$(case).log)
NAIVE_FIFO = $(VERIF_DIR)/naive_fifo/cbuf_async_fifo.sv
NAIVE_SOURCES = $(filter-out rtl/cbuf_sync.sv rtl/cbuf_async_fifo.sv,$(RTL_FILES)) $(NAIVE_FIFO) $(JITTER_MODEL) \
  $(BENCH_MODELS) tb/cbuf_tb_player.sv $(BENCH_CHECKS)

$(eval $(call bench_build,jitter,cbuf_tb,$(JITTER_SOURCES)))
$(eval $(call bench_build,plain,cbuf_tb,$(BENCH_SOURCES)))
$(eval $(call bench_build,naive_fifo,cbuf_tb,$(NAIVE_SOURCES)))

$(BENCH_STAMPS)/bench_naive_fifo.sha: $(NAIVE_FIFO)

$(NAIVE_FIFO): rtl/cbuf_async_fifo.sv tests/cases/naive_fifo_reset.py
	python3 tests/cases/naive_fifo_reset.py --rtl $< --out $@

# $(call jitter_run,CASE,SEED)
define jitter_run
$(TEST_DIR)/jitter/$(1)_seed$(2).log: $(VERIF_DIR)/jitter/Vcbuf_tb tests/cases/$(1).hex
	@mkdir -p $(TEST_DIR)/jitter
	$$< +test=$(1) +jitter_seed=$(2) +period_ns=$(BENCH_PERIOD_NS) > $$@ 2>&1 || { tail -5 $$@; exit 1; }
	$$(bench_passed)
	$$(handshake_checked)
	$$(macro_clock_checked)
	$$(prefix_close_checked)
endef

$(foreach case,$(JITTER_CASES),$(foreach seed,$(JITTER_SEEDS),$(eval $(call jitter_run,$(case),$(seed)))))

$(TEST_DIR)/plain/%.log: $(VERIF_DIR)/plain/Vcbuf_tb tests/cases/%.hex
	@mkdir -p $(TEST_DIR)/plain
	$< +test=$* +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1 || { tail -5 $@; exit 1; }
	$(bench_passed)
	$(handshake_checked)
	$(macro_clock_checked)
	$(prefix_close_checked)

# Every seed must end in BENCH FAIL in at least one case. A run without a verdict fails the target.
$(TEST_DIR)/naive_fifo.log: $(VERIF_DIR)/naive_fifo/Vcbuf_tb $(foreach case,$(NAIVE_CASES),tests/cases/$(case).hex)
	@mkdir -p $(TEST_DIR)/naive_fifo
	for seed in $(JITTER_SEEDS); do failed=0; for case in $(NAIVE_CASES); do \
	    log=$(TEST_DIR)/naive_fifo/$${case}_seed$$seed.log; \
	    $< +test=$$case +jitter_seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	    verdict=$$($(BENCH_TAIL) $$log | tail -n 8 | grep -x -e 'BENCH PASS' -e 'BENCH FAIL' || echo 'no verdict'); \
	    echo "seed $$seed $$case: $$verdict"; \
	    [ "$$verdict" != 'no verdict' ] || { tail -20 $$log; exit 1; }; \
	    [ "$$verdict" = 'BENCH PASS' ] || failed=1; done; \
	  [ $$failed = 1 ] || { echo "the reset cases pass on the naive FIFO with seed $$seed"; exit 1; }; \
	done > $@.new
	echo "the reset cases fail on the naive FIFO with every seed" >> $@.new
	mv $@.new $@

# RESET RELEASE JITTER
# The jittered bench with a reset synchronizer model whose release also takes two or three edges
# at random. The interface's spacing of two core resets is derived for releases of three edges, so
# reset_spacing runs here with three seeds. The first gaps of reset_twice put the second reset
# closer to the release of the first than that spacing, and it fails on this bench there.
RESET_JITTER_MODEL = tb/models/cbuf_reset_sync_jitter.sv
RESET_JITTER_SOURCES = $(filter-out rtl/cbuf_reset_sync.sv,$(JITTER_SOURCES)) $(RESET_JITTER_MODEL)
RESET_JITTER_LOGS = $(foreach seed,$(JITTER_SEEDS),$(TEST_DIR)/jitter_reset/reset_spacing_seed$(seed).log)

$(eval $(call bench_build,jitter_reset,cbuf_tb,$(RESET_JITTER_SOURCES)))

$(TEST_DIR)/jitter_reset/reset_spacing_seed%.log: $(VERIF_DIR)/jitter_reset/Vcbuf_tb tests/cases/reset_spacing.hex
	@mkdir -p $(TEST_DIR)/jitter_reset
	$< +test=reset_spacing +jitter_seed=$* +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1 || { tail -5 $@; exit 1; }
	$(bench_passed)
	$(handshake_checked)
	$(macro_clock_checked)
	$(prefix_close_checked)

# LISTED MISSES
# reset_noc_late, a NoC reset during the hold of a core reset that kept a header, and
# reset_noc_reopen, a NoC reset as the fill port opens again after such a core reset, fail on the
# RTL (README, open items). Each must end in BENCH FAIL on plain synchronizers. A pass means that
# the miss is gone and its listing is stale, and a run without a verdict fails too.
MISS_CASES = reset_noc_late reset_noc_reopen

$(TEST_DIR)/misses.log: $(VERIF_DIR)/plain/Vcbuf_tb $(foreach case,$(MISS_CASES),tests/cases/$(case).hex)
	@mkdir -p $(TEST_DIR)/misses
	rm -f $@.new
	for case in $(MISS_CASES); do \
	  $< +test=$$case +period_ns=$(BENCH_PERIOD_NS) > $(TEST_DIR)/misses/$$case.log 2>&1 || true; \
	  verdict=$$($(BENCH_TAIL) $(TEST_DIR)/misses/$$case.log | tail -n 8 | grep -x -e 'BENCH PASS' -e 'BENCH FAIL' \
	    || echo 'no verdict'); \
	  [ "$$verdict" = 'BENCH FAIL' ] || { echo "$$case: $$verdict where a listed miss is expected"; exit 1; }; \
	  echo "$$case: BENCH FAIL, a listed miss" >> $@.new; done
	mv $@.new $@

# MEND OF THE LISTED MISS
# eco/noc_late_hold.patch keeps the core side of each FIFO in its hold while the NoC side holds.
# It is not part of the design, since each level's layout would need an ECO for it. This target
# applies it to a copy of the project, with eco/noc_late_formal.patch for the proofs, and runs
# there the reset cases with reset_noc_late among them at the level's core period, and the four
# handshake proofs. Outside CI.
MEND_DIR = build/noc_late_mend/$(GRADE)
MEND_PATCHES = eco/noc_late_hold.patch eco/noc_late_formal.patch
MEND_EXCLUDES = --exclude=./build --exclude=./.git --exclude=./runs --exclude=./views --exclude=./doc/images

noc-late-mend: $(MEND_DIR)/verdict.txt
	@cat $<

$(MEND_DIR)/verdict.txt: $(MEND_PATCHES) $(RTL_FILES) $(wildcard formal/*) Makefile scripts/reset_seeds.sh \
  $(foreach case,$(RESET_CASES) reset_noc_late,tests/cases/$(case).hex)
	rm -rf $(MEND_DIR)/src
	mkdir -p $(MEND_DIR)/src
	tar $(MEND_EXCLUDES) -cf - . | tar -xf - -C $(MEND_DIR)/src
	for patch in $(MEND_PATCHES); do patch -s -d $(MEND_DIR)/src -p1 < $$patch || exit 1; done
	$(MAKE) -C $(MEND_DIR)/src LEVEL=$(LEVEL) THREADS=$(THREADS) RESET_CASES='$(RESET_CASES) reset_noc_late' \
	  reset-seeds > $(MEND_DIR)/reset_seeds.log 2>&1 || { tail -30 $(MEND_DIR)/reset_seeds.log; exit 1; }
	$(MAKE) -C $(MEND_DIR)/src -j 5 LEVEL=$(LEVEL) formal > $(MEND_DIR)/formal.log 2>&1 \
	  || { tail -30 $(MEND_DIR)/formal.log; exit 1; }
	{ grep -e ' runs pass' -e '^reset release jitter' $(MEND_DIR)/src/$(TEST_DIR)/reset_seeds.txt; \
	  cat $(MEND_DIR)/src/$(FORMAL_DIR)/verdict.txt; } > $@.new
	grep -q '^reset_noc_late: 41 of 41 runs pass$$' $@.new || { cat $@.new; echo "reset_noc_late fails on the mend"; exit 1; }
	mv $@.new $@

# SPACING SWEEP
# Pairs of core resets 3.125 to 7 ns apart, from the release of the first to the fall of the second, on
# plain synchronizers and on both jittered benches with six seeds. Every run must pass from the
# interface's spacing on. The bench drops a timed second reset no sooner than four NoC cycles after
# the edge before the first, which with reset releases of two edges is too late to be taken for the
# first, so only the bench with reset release jitter must fail below the spacing. Outside CI.
SPACING_SWEEP = $(TEST_DIR)/spacing_sweep.txt

spacing-sweep: $(SPACING_SWEEP)
	@cat $<

$(SPACING_SWEEP): $(VERIF_DIR)/plain/Vcbuf_tb $(VERIF_DIR)/jitter/Vcbuf_tb $(VERIF_DIR)/jitter_reset/Vcbuf_tb \
  scripts/spacing_sweep.py model/gen_cases.py model/cbuf_model.py $(DESIGN_FILE)
	@mkdir -p $(TEST_DIR)
	python3 scripts/spacing_sweep.py --bench plain $(VERIF_DIR)/plain/Vcbuf_tb --bench jitter $(VERIF_DIR)/jitter/Vcbuf_tb \
	  --bench jitter_reset $(VERIF_DIR)/jitter_reset/Vcbuf_tb --merging jitter_reset --period $(BENCH_PERIOD_NS) --jobs 4 \
	  --out $(TEST_DIR)/spacing_sweep > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# SHARED EDGES
# At 0.750 ns the rising edges of both clocks meet every 3.75 ns; at 0.833 ns the benches' 1 ps
# step rounds the half period to 417 ps, and they meet every 521.25 ns. A change launched on a
# shared edge must reach each synchronizer model as a change just after that edge, in the
# two-state and the four-state simulator alike. The bench must fail on a copy of the plain
# synchronizer whose first stage samples half a ps after the edge, on shared edges alone.
LATE_SYNC = $(VERIF_DIR)/late_sync/cbuf_sync.sv
SHARED_EDGE_RUNS = $(addprefix $(TEST_DIR)/,shared_edge_plain.log shared_edge_jitter.log shared_edge_four_state.log \
  shared_edge_late.log)

$(eval $(call bench_build,shared_edge_plain,cbuf_shared_edge_tb,rtl/cbuf_sync.sv))
$(eval $(call bench_build,shared_edge_jitter,cbuf_shared_edge_tb,$(JITTER_MODEL)))
$(eval $(call bench_build,shared_edge_late,cbuf_shared_edge_tb,$(LATE_SYNC)))

$(BENCH_STAMPS)/bench_shared_edge_late.sha: $(LATE_SYNC)

$(LATE_SYNC): rtl/cbuf_sync.sv tests/cases/late_sample_sync.py
	python3 tests/cases/late_sample_sync.py --rtl $< --out $@

$(TEST_DIR)/shared_edge_%.log: $(VERIF_DIR)/shared_edge_%/Vcbuf_shared_edge_tb
	@mkdir -p $(TEST_DIR)
	$< +period_ns=$(BENCH_PERIOD_NS) +model=$(if $(filter jitter,$*),jitter,plain) > $@ 2>&1 || { tail -5 $@; exit 1; }
	$(bench_passed)

$(BENCH_DIR)/stamps/shared_edge_four_state.sha: FORCE
	$(call stamp,rtl/cbuf_sync.sv tb/cbuf_shared_edge_tb.sv,$(FOUR_STATE_SIM) $(BENCH_VERSIONS))

$(TEST_DIR)/shared_edge_four_state.log: $(BENCH_DIR)/stamps/shared_edge_four_state.sha
	@mkdir -p $(TEST_DIR)
	$(FOUR_STATE_SIM) cbuf_shared_edge_tb rtl/cbuf_sync.sv tb/cbuf_shared_edge_tb.sv +period_ns=$(BENCH_PERIOD_NS) \
	  +model=plain > $@ 2>&1
	$(bench_passed)

# The late copy must fail, and only on launches on shared edges.
$(TEST_DIR)/shared_edge_late.log: $(VERIF_DIR)/shared_edge_late/Vcbuf_shared_edge_tb
	@mkdir -p $(TEST_DIR)
	$< +period_ns=$(BENCH_PERIOD_NS) +model=plain > $@.new 2>&1 || true
	@tail -n 8 $@.new | grep -qx 'BENCH FAIL' || { tail -20 $@.new; echo "the shared-edge bench passed the late synchronizer"; exit 1; }
	@grep -q ' launched on a shared edge, q followed on receiving edge E + 0$$' $@.new && \
	  ! grep ' launched, q followed' $@.new || { echo "the late synchronizer failed off the shared edges"; exit 1; }
	echo "the shared-edge bench fails the late synchronizer on $$(grep -c 'launched on a shared edge' $@.new) shared edges" >> $@.new
	mv $@.new $@

# BROKEN HANDSHAKE
# The reset handshake check must fail on a copy of the FIFO in which the write side acknowledges a
# read side request without clearing and leaves its hold with its own request still up. The port
# checks of reset_core pass on that copy.
BROKEN_FIFO = $(VERIF_DIR)/broken_handshake/cbuf_async_fifo.sv
BROKEN_SOURCES = $(filter-out rtl/cbuf_async_fifo.sv,$(RTL_FILES)) $(BROKEN_FIFO) $(BENCH_MODELS) tb/cbuf_tb_player.sv \
  $(BENCH_CHECKS)

$(eval $(call bench_build,broken_handshake,cbuf_tb,$(BROKEN_SOURCES)))

$(BENCH_STAMPS)/bench_broken_handshake.sha: $(BROKEN_FIFO)

$(BROKEN_FIFO): rtl/cbuf_async_fifo.sv tests/cases/broken_handshake_fifo.py
	python3 tests/cases/broken_handshake_fifo.py --rtl $< --out $@

$(TEST_DIR)/broken_handshake.log: $(VERIF_DIR)/broken_handshake/Vcbuf_tb tests/cases/reset_core.hex
	@mkdir -p $(TEST_DIR)
	$< +test=reset_core +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+100000 > $@.new 2>&1 || true
	@grep -q 'read side: hold fell at .* before the write side cleared' $@.new \
	  && grep -q 'write side: hold fell at .* while its own request was high' $@.new \
	  || { tail -20 $@.new; echo "the reset handshake check misses a fault of the broken FIFO"; exit 1; }
	echo "the reset handshake check fails on the broken FIFO: $$(grep -c 'hold fell at' $@.new) early hold ends" >> $@.new
	mv $@.new $@

# DRAIN ROOM
# reset_drain must fail on copies of the command unit whose drain room check counts one entry over
# or under. The run behind a response of 18 beats then starts while the NoC holds the drain off, or
# the one behind a response of 17 beats does not.
ROOM_SOURCES = $(filter-out rtl/cbuf_cmd.sv,$(RTL_FILES)) $(BENCH_MODELS) tb/cbuf_tb_player.sv

$(foreach room,over under,$(eval $(call bench_build,room_$(room),cbuf_tb,$(ROOM_SOURCES) $(VERIF_DIR)/room_$(room)/cbuf_cmd.sv)))

$(BENCH_STAMPS)/bench_room_over.sha: $(VERIF_DIR)/room_over/cbuf_cmd.sv
$(BENCH_STAMPS)/bench_room_under.sha: $(VERIF_DIR)/room_under/cbuf_cmd.sv

$(VERIF_DIR)/room_%/cbuf_cmd.sv: rtl/cbuf_cmd.sv tests/cases/drain_room_cmd.py
	python3 tests/cases/drain_room_cmd.py --rtl $< --room $* --out $@

$(TEST_DIR)/drain_room.log: $(VERIF_DIR)/room_over/Vcbuf_tb $(VERIF_DIR)/room_under/Vcbuf_tb tests/cases/reset_drain.hex
	@mkdir -p $(TEST_DIR)
	for room in over under; do \
	  $(VERIF_DIR)/room_$$room/Vcbuf_tb +test=reset_drain +period_ns=$(BENCH_PERIOD_NS) > $(TEST_DIR)/drain_room_$$room.log 2>&1 || true; \
	  tail -n 8 $(TEST_DIR)/drain_room_$$room.log | grep -qx 'BENCH FAIL' \
	    || { tail -20 $(TEST_DIR)/drain_room_$$room.log; echo "reset_drain does not fail with the drain room $$room"; exit 1; }; done
	@grep -q 'sent while the NoC holds off a response longer' $(TEST_DIR)/drain_room_over.log \
	  && grep -q 'had not sent window record .* when the drain hold ended' $(TEST_DIR)/drain_room_under.log \
	  || { echo "reset_drain fails the drain room copies for another reason"; exit 1; }
	echo "reset_drain fails with the drain room one entry over and one under" > $@

# BUSY INDEX HALF
# stream_halves loads index half 1 while a run reads half 0, so that the next run is queued in
# time. On a copy of the stream unit that counts half 1 busy whenever a run is active, as
# sign-off's mutant of active_halves[1] stuck at 1 does, the write waits for the first run, and
# its 40 beats on the fill port, 60 core cycles, then stand between the two runs, which puts
# the operand rate of the 240 windows at 800 per 1000 cycles or less. The RTL must keep 900 or
# more, and the copy must fall below.
BUSY_HALF_SOURCES = $(filter-out rtl/cbuf_stream.sv,$(RTL_FILES)) $(BENCH_MODELS) tb/cbuf_tb_player.sv
BUSY_HALF_RATE = 900

$(eval $(call bench_build,busy_half,cbuf_tb,$(BUSY_HALF_SOURCES) $(VERIF_DIR)/busy_half/cbuf_stream.sv))

$(BENCH_STAMPS)/bench_busy_half.sha: $(VERIF_DIR)/busy_half/cbuf_stream.sv

$(VERIF_DIR)/busy_half/cbuf_stream.sv: rtl/cbuf_stream.sv tests/cases/busy_half_stream.py
	python3 tests/cases/busy_half_stream.py --rtl $< --out $@

# $(call operand_rate,LOG): the operand rate that a run printed, or nothing
operand_rate = $$(sed -n 's/^FIGURE op_per_kcycle \([0-9]*\)$$/\1/p' $(1))

$(TEST_DIR)/busy_half.log: $(VERIF_DIR)/plain/Vcbuf_tb $(VERIF_DIR)/busy_half/Vcbuf_tb tests/cases/stream_halves.hex
	@mkdir -p $(TEST_DIR)/busy_half
	$(VERIF_DIR)/plain/Vcbuf_tb +test=stream_halves +period_ns=$(BENCH_PERIOD_NS) > $(TEST_DIR)/busy_half/rtl.log 2>&1 || true
	$(VERIF_DIR)/busy_half/Vcbuf_tb +test=stream_halves +period_ns=$(BENCH_PERIOD_NS) > $(TEST_DIR)/busy_half/copy.log 2>&1 || true
	rtl=$(call operand_rate,$(TEST_DIR)/busy_half/rtl.log); copy=$(call operand_rate,$(TEST_DIR)/busy_half/copy.log); \
	  $(BENCH_TAIL) $(TEST_DIR)/busy_half/rtl.log | tail -n 8 | grep -qx 'BENCH PASS' \
	    || { tail -20 $(TEST_DIR)/busy_half/rtl.log; exit 1; }; \
	  [ -n "$$rtl" ] && [ -n "$$copy" ] || { echo "stream_halves printed no operand rate"; exit 1; }; \
	  [ $$rtl -ge $(BUSY_HALF_RATE) ] || { echo "stream_halves: $$rtl windows per 1000 cycles on the RTL"; exit 1; }; \
	  [ $$copy -lt $(BUSY_HALF_RATE) ] || { echo "stream_halves: $$copy windows per 1000 cycles on the busy half copy"; exit 1; }; \
	  echo "stream_halves: $$rtl windows per 1000 cycles on the RTL, $$copy with index half 1 busy during every run" > $@

# LAST PREFIX WORD
# The prefix cases must fail on copies of the compressor or the decompressor that break the grade's
# prefix write or read, each copy on the cases listed for it. On a copy that spoils the row of an
# output whose last stored window is even, every drain beat of prefix_last that fails must be such a
# row, with bits 127:32 zero. held and lone give the compressor the other grade's write, which only
# the grade's reset case can tell apart.
PREFIX_FAULTS_1200 = pair upper held
PREFIX_FAULTS_1333 = noflush stale dropped lone half restart
PREFIX_FAULTS = $(PREFIX_FAULTS_$(GRADE))
PREFIX_READ_FAULTS = half restart
PREFIX_LONE_FAULTS = pair upper noflush stale dropped
PREFIX_CATCH_pair = prefix_last prefix_runs prefix_flush prefix_reset_1200
PREFIX_CATCH_upper = prefix_last prefix_runs prefix_flush prefix_reset_1200
PREFIX_CATCH_held = prefix_reset_1200
PREFIX_CATCH_noflush = prefix_last prefix_runs prefix_flush prefix_reset_1333
PREFIX_CATCH_stale = prefix_last prefix_runs prefix_flush prefix_reset_1333
PREFIX_CATCH_dropped = prefix_last prefix_flush
PREFIX_CATCH_lone = prefix_reset_1333
PREFIX_CATCH_half = prefix_last prefix_runs prefix_flush prefix_reset_1333
PREFIX_CATCH_restart = prefix_runs prefix_flush prefix_reset_1333
PREFIX_FAULT_DIR = $(TEST_DIR)/prefix_faults
LONE_ROW = '^  expected 0\{24\}[0-9a-f]\{8\}$$'

# $(call prefix_file,FAULT): the RTL file that the fault edits
prefix_file = $(if $(filter $(1),$(PREFIX_READ_FAULTS)),cbuf_decompress.sv,cbuf_compress.sv)

$(foreach fault,$(PREFIX_FAULTS),$(eval $(call bench_build,prefix_$(fault),cbuf_tb,$(filter-out \
  rtl/$(call prefix_file,$(fault)),$(RTL_FILES)) $(BENCH_MODELS) tb/cbuf_tb_player.sv \
  $(VERIF_DIR)/prefix_$(fault)/$(call prefix_file,$(fault)))))

$(foreach fault,$(PREFIX_FAULTS),$(eval \
  $(BENCH_STAMPS)/bench_prefix_$(fault).sha: $(VERIF_DIR)/prefix_$(fault)/$(call prefix_file,$(fault))))

$(VERIF_DIR)/prefix_%/cbuf_compress.sv: rtl/cbuf_compress.sv tests/cases/prefix_last_word.py
	python3 tests/cases/prefix_last_word.py --rtl $< --fault $* --out $@

$(VERIF_DIR)/prefix_%/cbuf_decompress.sv: rtl/cbuf_decompress.sv tests/cases/prefix_last_word.py
	python3 tests/cases/prefix_last_word.py --rtl $< --fault $* --out $@

# $(call prefix_fault_run,FAULT)
define prefix_fault_run
$(PREFIX_FAULT_DIR)/$(1).log: $(VERIF_DIR)/prefix_$(1)/Vcbuf_tb $(foreach case,$(PREFIX_CATCH_$(1)),tests/cases/$(case).hex)
	@mkdir -p $(PREFIX_FAULT_DIR)
	for case in $(PREFIX_CATCH_$(1)); do log=$(PREFIX_FAULT_DIR)/$(1)_$$$$case.log; \
	  $$< +test=$$$$case +period_ns=$(BENCH_PERIOD_NS) > $$$$log 2>&1 || true; \
	  tail -n 8 $$$$log | grep -qx 'BENCH FAIL' \
	    || { tail -20 $$$$log; echo "$$$$case does not fail the $(1) copy"; exit 1; } >&2; \
	  echo "$$$$case fails the $(1) copy: $$$$(sed -n 's/.* \([0-9]*\) checks failed$$$$/\1/p' $$$$log) checks failed"; \
	done > $$@.new
	@if [ -n "$(filter $(1),$(PREFIX_LONE_FAULTS))" ]; then rows=$(PREFIX_FAULT_DIR)/$(1).rows; \
	  { grep -A1 '^[0-9.]* ns: drain beat (record' $(PREFIX_FAULT_DIR)/$(1)_prefix_last.log || true; } \
	    | grep '^  expected' > $$$$rows || true; \
	  grep -q $$(LONE_ROW) $$$$rows && ! grep -qv $$(LONE_ROW) $$$$rows \
	    || { { grep -A2 'drain beat (record' $(PREFIX_FAULT_DIR)/$(1)_prefix_last.log || true; } | head -20; \
	      echo "prefix_last fails the $(1) copy on no lone even row, or on other drain beats"; exit 1; } >&2; \
	  echo "prefix_last reads $$$$(wc -l < $$$$rows) lone even rows wrong on the $(1) copy" >> $$@.new; fi
	mv $$@.new $$@
endef

$(foreach fault,$(PREFIX_FAULTS),$(eval $(call prefix_fault_run,$(fault))))

PREFIX_FAULT_LOGS = $(foreach fault,$(PREFIX_FAULTS),$(PREFIX_FAULT_DIR)/$(fault).log)

$(TEST_DIR)/prefix_last_word.log: $(PREFIX_FAULT_LOGS)
	cat $(PREFIX_FAULT_LOGS) > $@.new
	echo "the prefix cases fail on every copy of the $(GRADE) grade's prefix path: $(PREFIX_FAULTS)" >> $@.new
	mv $@.new $@

# PREFIX CLOSE
# The prefix close check must fail on a copy of the 1.333 GHz grade's compressor whose flush is set
# up two cycles late, as closed rises. The port checks of prefix_flush pass on it, since the first
# read of a flushed row comes about ten cycles after the write.
PREFIX_CLOSE_RUNS_1333 = $(TEST_DIR)/prefix_close.log
PREFIX_CLOSE_RUNS = $(PREFIX_CLOSE_RUNS_$(GRADE))

ifneq ($(PREFIX_CLOSE_RUNS),)
$(eval $(call bench_build,prefix_late,cbuf_tb,$(filter-out rtl/cbuf_compress.sv,$(RTL_FILES)) $(BENCH_MODELS) \
  tb/cbuf_tb_player.sv $(BENCH_CHECKS) $(VERIF_DIR)/prefix_late/cbuf_compress.sv))
endif

$(BENCH_STAMPS)/bench_prefix_late.sha: $(VERIF_DIR)/prefix_late/cbuf_compress.sv

$(TEST_DIR)/prefix_close.log: $(VERIF_DIR)/prefix_late/Vcbuf_tb tests/cases/prefix_flush.hex
	@mkdir -p $(TEST_DIR)
	$< +test=prefix_flush +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+100000 > $@.new 2>&1 || true
	@grep -q '^prefix close check cbuf\.u_compress: .*, [1-9][0-9]* faults$$' $@.new \
	  || { tail -20 $@.new; echo "the prefix close check misses the late flush"; exit 1; }
	echo "the prefix close check fails the late flush: $$(grep -c 'after the output closed' $@.new) writes after a" \
	  "close; the port checks end in $$($(BENCH_TAIL) $@.new | tail -n 8 | grep -x -e 'BENCH PASS' -e 'BENCH FAIL' \
	  || echo 'no verdict')" >> $@.new
	mv $@.new $@

# MACRO CLOCK GATE
# The macro clock check must fail on copies of the 256x64 wrapper whose gate is held open, or shut
# in the cycles that write. The workload runs on past the check's errors, each copy must show its
# own fault, and the 256x32 and 64x21 macros, whose wrappers are not copied, must stay clean. The
# open gate keeps every port check passing, since the macro still takes ce.
GATE_FAULTS = open drop
GATE_MESSAGE_open = macro clock edge at .* in the unselected cycle at
GATE_MESSAGE_drop = no macro clock edge in the selected cycle at
GATE_SOURCES = $(filter-out rtl/cbuf_sram_256x64.sv,$(RTL_FILES)) $(BENCH_MODELS) tb/cbuf_tb_player.sv $(BENCH_CHECKS)

$(foreach fault,$(GATE_FAULTS),\
  $(eval $(call bench_build,gate_$(fault),cbuf_tb,$(GATE_SOURCES) $(VERIF_DIR)/gate_$(fault)/cbuf_sram_256x64.sv)))

$(BENCH_STAMPS)/bench_gate_open.sha: $(VERIF_DIR)/gate_open/cbuf_sram_256x64.sv
$(BENCH_STAMPS)/bench_gate_drop.sha: $(VERIF_DIR)/gate_drop/cbuf_sram_256x64.sv

$(VERIF_DIR)/gate_%/cbuf_sram_256x64.sv: rtl/cbuf_sram_256x64.sv tests/cases/macro_clock_gate.py
	python3 tests/cases/macro_clock_gate.py --rtl $< --fault $* --out $@

$(TEST_DIR)/gate_%.log: $(VERIF_DIR)/gate_%/Vcbuf_tb tests/cases/workload.hex
	@mkdir -p $(TEST_DIR)
	$< +test=workload +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+100000 > $@.new 2>&1 || true
	@grep -q 'macro clock check cbuf\.[^ ]*: $(GATE_MESSAGE_$*)' $@.new \
	  || { tail -20 $@.new; echo "the macro clock check misses the $* gate"; exit 1; }
	@[ "$$(grep -c '^macro clock check [^ ]*: [0-9]* cycles' $@.new)" = $(words $(MACRO_MEMORIES)) ] \
	  && [ "$$(grep -c 'macro clock check cbuf\.g_lane' $@.new)" = $(words $(filter g_lane%,$(MACRO_MEMORIES))) ] \
	  && [ "$$(grep -c '^macro clock check cbuf\.g_lane[^ ]*: $(MACRO_CLEAN)' $@.new)" = \
	    $(words $(filter g_lane%,$(MACRO_MEMORIES))) ] \
	  || { grep '^macro clock check' $@.new; echo "the $* gate is not found in the 256x64 macros alone"; exit 1; }
	echo "the macro clock check fails the $* gate: $$(grep -c 'macro clock check cbuf\.[^ ]*: $(GATE_MESSAGE_$*)' $@.new)" \
	  "faults in $$(grep -c '^macro clock check .*, [1-9][0-9]* faults$$' $@.new) macros" >> $@.new
	mv $@.new $@

# Every run takes the grade's core period, so each is made again when the design file changes.
BENCH_RUNS = $(addprefix $(TEST_DIR)/,latency.log depth2_credits.log depth2_workload.log depth7_workload.log \
  depth6_workload.log xcheck.log naive_fifo.log broken_handshake.log drain_room.log reset_seeds.txt \
  gate_open.log gate_drop.log macro_selects.log prefix_last_word.log) $(JITTER_LOGS) $(PLAIN_LOGS) $(SHARED_EDGE_RUNS) \
  $(RESET_JITTER_LOGS) \
  $(BENCH_DIR)/credit_grid.txt $(PREFIX_FAULT_LOGS) $(TEST_DIR)/prefix_close.log $(TEST_DIR)/misses.log

$(BENCH_RUNS): $(DESIGN_FILE)

.PHONY: bench-builds

# The builds that test and reset-seeds run; credit-grid's other depths are built when it runs.
bench-builds: $(filter-out $(foreach depth,3 4 5 8,$(VERIF_DIR)/depth$(depth)/%),$(BENCH_BUILDS))

test: $(addprefix $(TEST_DIR)/,latency.log depth2_credits.log depth2_workload.log depth7_workload.log \
  depth6_workload.log xcheck.log cases.log) $(JITTER_LOGS) $(PLAIN_LOGS) $(RESET_JITTER_LOGS) $(TEST_DIR)/naive_fifo.log \
  $(TEST_DIR)/broken_handshake.log $(TEST_DIR)/drain_room.log $(TEST_DIR)/gate_open.log $(TEST_DIR)/gate_drop.log \
  $(TEST_DIR)/prefix_last_word.log $(PREFIX_CLOSE_RUNS) $(SHARED_EDGE_RUNS) $(TEST_DIR)/busy_half.log $(TEST_DIR)/misses.log
	@grep -H -e '^FIGURE' -e '^BENCH' -e 'short of full rate' -e '^shared edges' \
	  $(filter-out %naive_fifo.log %broken_handshake.log %drain_room.log %gate_open.log %gate_drop.log \
	    %prefix_last_word.log %prefix_close.log %shared_edge_late.log %busy_half.log %misses.log,$^)
	@tail -qn 1 $(TEST_DIR)/naive_fifo.log $(TEST_DIR)/broken_handshake.log $(TEST_DIR)/drain_room.log \
	  $(TEST_DIR)/gate_open.log $(TEST_DIR)/gate_drop.log $(TEST_DIR)/prefix_last_word.log $(PREFIX_CLOSE_RUNS) \
	  $(TEST_DIR)/shared_edge_late.log $(TEST_DIR)/busy_half.log $(TEST_DIR)/misses.log

# MACRO SELECTS
# Selects of each macro in a window of the sustained workload, counted by the cycle's rising edge,
# against the macro-cycles of the window. Outside CI.
SELECT_FROM_NS = 287.0
SELECT_TO_NS = 412.0

macro-selects: $(BENCH_DIR)/macro_selects.txt
	@cat $<

$(TEST_DIR)/macro_selects.log: $(VERIF_DIR)/plain/Vcbuf_tb tests/cases/workload.hex
	@mkdir -p $(TEST_DIR)
	$< +test=workload +period_ns=$(BENCH_PERIOD_NS) +select_from_ns=$(SELECT_FROM_NS) +select_to_ns=$(SELECT_TO_NS) \
	  > $@ 2>&1 || { tail -5 $@; exit 1; }
	$(bench_passed)
	$(handshake_checked)
	$(macro_clock_checked)
	$(prefix_close_checked)

$(BENCH_DIR)/macro_selects.txt: $(TEST_DIR)/macro_selects.log
	awk -v memories='$(MACRO_MEMORIES)' -v period=$(BENCH_PERIOD_NS) \
	  '/^macro selects / { selects[$$3] = $$9; cycles[$$3] = $$11; window = $$5 " to " $$7 } \
	  END { count = split(memories, memory, " "); \
	    printf "workload at %s ns, selects in the cycles whose rising edge is from %s ns\n\n", period, window; \
	    printf "%-34s %8s %8s\n", "macro", "selects", "cycles"; \
	    for (i = 1; i <= count; i++) { name = "cbuf." memory[i]; \
	      if (!(name in selects)) { print name " has no select count"; exit 1 } \
	      printf "%-34s %8d %8d\n", name, selects[name], cycles[name]; \
	      total += selects[name]; macro_cycles += cycles[name] } \
	    if (macro_cycles == 0) { print "the window holds no cycle"; exit 1 } \
	    printf "%-34s %8d %8d  %.1f%% of macro-cycles\n", "total", total, macro_cycles, 100 * total / macro_cycles }' \
	  $< > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# POWER TABLE
# Sign-off's power of each instance in the window of its level, by unit and column, with each
# memory's selects in the same window. It reads the last whole sign-off run of the level, or
# the run that POWER_RUN names. Outside CI.
LIMITS_FILE = $(subst .toml,.limits.toml,$(SIGNOFF_CONFIG))
WINDOW_FROM_NS := $(shell sed -n 's/^from_ns *= *\([0-9.]*\).*/\1/p' $(LIMITS_FILE))
WINDOW_TO_NS := $(shell sed -n 's/^to_ns *= *\([0-9.]*\).*/\1/p' $(LIMITS_FILE))
POWER_RUN ?= build/signoff/$(notdir $(basename $(SIGNOFF_CONFIG)))

power-table: $(REPORTS)/power_table.txt
	@cat $<

$(TEST_DIR)/window_selects.log: $(VERIF_DIR)/plain/Vcbuf_tb tests/cases/workload.hex $(LIMITS_FILE)
	@mkdir -p $(TEST_DIR)
	$< +test=workload +period_ns=$(BENCH_PERIOD_NS) +select_from_ns=$(WINDOW_FROM_NS) +select_to_ns=$(WINDOW_TO_NS) \
	  > $@ 2>&1 || { tail -5 $@; exit 1; }
	$(bench_passed)

$(REPORTS)/power_table.txt: $(POWER_RUN)/power/instances.tsv $(TEST_DIR)/window_selects.log scripts/power_table.py
	@mkdir -p $(REPORTS)
	python3 scripts/power_table.py --power $< --netlist $(POWER_RUN)/layout/final.v \
	  --selects $(TEST_DIR)/window_selects.log > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# RESET SEEDS
# The reset cases on the jittered bench with seeds 1 to 40 and on plain synchronizers, three runs
# at a time, and reset_spacing on the bench with reset release jitter too. The runs go on past the errors of the reset handshake check, so that the summary
# counts its early hold ends, and the target fails on any run that does not pass or has no verdict,
# or lacks a clean macro clock check of each memory.
RESET_CASES = reset_both reset_pairs reset_twice reset_spacing reset_core reset_noc reset_drain
RESET_SEEDS = $(shell seq 1 40)
RESET_JOBS = 3

reset-seeds: $(TEST_DIR)/reset_seeds.txt
	@cat $<

$(TEST_DIR)/reset_seeds.txt: $(VERIF_DIR)/jitter/Vcbuf_tb $(VERIF_DIR)/jitter_reset/Vcbuf_tb $(VERIF_DIR)/plain/Vcbuf_tb \
  scripts/reset_seeds.sh $(foreach case,$(RESET_CASES),tests/cases/$(case).hex)
	@mkdir -p $(TEST_DIR)
	scripts/reset_seeds.sh --jobs $(RESET_JOBS) --out $(TEST_DIR)/reset_seeds --period $(BENCH_PERIOD_NS) \
	  --jitter $(VERIF_DIR)/jitter/Vcbuf_tb --plain $(VERIF_DIR)/plain/Vcbuf_tb --seeds '$(RESET_SEEDS)' \
	  $(RESET_CASES) > $@.new || { cat $@.new; exit 1; }
	echo "reset release jitter:" >> $@.new
	scripts/reset_seeds.sh --jobs $(RESET_JOBS) --out $(TEST_DIR)/reset_seeds_release --period $(BENCH_PERIOD_NS) \
	  --jitter $(VERIF_DIR)/jitter_reset/Vcbuf_tb --plain $(VERIF_DIR)/plain/Vcbuf_tb --seeds '$(RESET_SEEDS)' \
	  reset_spacing >> $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# The four-state simulator shows an unknown control output that the two-state builds hide.
$(BENCH_DIR)/stamps/xcheck.sha: FORCE
	$(call stamp,$(BENCH_SOURCES) tb/cbuf_xcheck_tb.sv tests/cases/xcheck.hex,$(FOUR_STATE_SIM) $(BENCH_VERSIONS))

$(TEST_DIR)/xcheck.log: $(BENCH_DIR)/stamps/xcheck.sha
	@mkdir -p $(TEST_DIR)
	$(FOUR_STATE_SIM) cbuf_xcheck_tb $(BENCH_SOURCES) tb/cbuf_xcheck_tb.sv +test=xcheck +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1
	$(bench_passed)
	$(handshake_checked)
	$(macro_clock_checked)
	$(prefix_close_checked)

$(TEST_DIR)/cases.log: model/cbuf_model.py model/gen_cases.py $(wildcard tests/cases/*.hex)
	@mkdir -p $(TEST_DIR)
	python3 model/gen_cases.py --check > $@ 2>&1 || { cat $@; exit 1; }
	echo "the case files match the model" >> $@

# FORMAL
# The reset handshake of each FIFO, proven on the RTL against the rule that a side leaves its
# hold only once the other side has cleared for its latest request, and against the recovery
# limit of the interface. The copy of the FIFO that started the handshake from constants
# without waiting must fail the rule. An undecided or timed-out proof fails the target.
# Outside CI: each proof takes tens of minutes.
FORMAL_DIR = $(BUILD)/formal
FORMAL_PROOFS = fill drain fill_recovery drain_recovery
FORMAL_SOURCES = $(wildcard formal/*) rtl/cbuf_async_fifo.sv rtl/cbuf_clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.sv

formal: $(FORMAL_DIR)/verdict.txt
	@cat $<

$(FORMAL_DIR)/%.status: $(FORMAL_SOURCES)
	@mkdir -p $(FORMAL_DIR)
	cd formal && $(TIMED) ../$(FORMAL_DIR)/$*.time sby -f -d ../$(FORMAL_DIR)/$* handshake.sby $* > /dev/null 2>&1 || true
	sed -n 's/.* DONE (\([A-Z]*\), rc=.*/\1/p' $(FORMAL_DIR)/$*/logfile.txt > $@

$(FORMAL_DIR)/verdict.txt: $(foreach task,$(FORMAL_PROOFS) fill_old,$(FORMAL_DIR)/$(task).status)
	for task in $(FORMAL_PROOFS) fill_old; do \
	  printf '%-15s %-8s %8s s\n' $$task "$$(cat $(FORMAL_DIR)/$$task.status)" "$$(tail -n 1 $(FORMAL_DIR)/$$task.time)"; \
	done > $@.new
	for task in $(FORMAL_PROOFS); do grep -qx PASS $(FORMAL_DIR)/$$task.status \
	  || { cat $@.new; echo "$$task is not proven"; exit 1; }; done
	grep -qx FAIL $(FORMAL_DIR)/fill_old.status || { cat $@.new; echo "the old FIFO passes the rule"; exit 1; }
	mv $@.new $@

# SCAN SHIFT
# The stitched netlist in shift mode, with cell models made from the Liberty files, and a
# copy of it in which chain 5 skips its last flop but one, which the bench must fail.
SCAN_CHAINS = $(REPORTS)/scan_chains.txt
SCAN_SOURCES = scripts/scan_shift_bench.py scripts/cell_counts.py tb/cbuf_scan_shift_tb.sv \
  tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x21.sv
SCAN_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x21.sv
BROKEN_CHAIN = 5

scan-shift: $(LAYOUT_TEST_DIR)/scan_shift_placed.log $(LAYOUT_TEST_DIR)/scan_shift_broken.log
	@grep -H -e '^BENCH' -e 'chains pass' $^

# $(call scan_shift,NAME,NETLIST,PREREQUISITE,CHAINS)
define scan_shift
$(STAMPS)/scan_shift_$(1).sha: $(3) FORCE
	$$(call stamp,$(2) $(4) $(SCAN_SOURCES) build/kit/asap7.sha,$(FOUR_STATE_SIM) $$(BENCH_VERSIONS))

$(LAYOUT_TEST_DIR)/scan_shift_$(1).log: $(STAMPS)/scan_shift_$(1).sha
	@mkdir -p $(LAYOUT_TEST_DIR)
	python3 scripts/scan_shift_bench.py --netlist $(2) --chains $(4) --out $(LAYOUT_VERIF_DIR)/scan_$(1) \
	  $(LIB_FILES_SS) > $$@ 2>&1 || { cat $$@; exit 1; }
	$(FOUR_STATE_SIM) cbuf_scan_shift_tb $(LAYOUT_VERIF_DIR)/scan_$(1)/cells.sv $(SCAN_MODELS) $(2) tb/cbuf_scan_shift_tb.sv \
	  +chains=$(LAYOUT_VERIF_DIR)/scan_$(1)/chains.txt >> $$@ 2>&1
	$$(bench_passed)
endef

$(eval $(call scan_shift,placed,$(BUILD)/placed.v,$(BUILD)/placed.odb,$(SCAN_CHAINS)))

$(LAYOUT_TEST_DIR)/scan_shift_broken.log: $(LAYOUT_TEST_DIR)/scan_shift_placed.log tests/cases/break_scan_chain.py
	python3 tests/cases/break_scan_chain.py --netlist $(BUILD)/placed.v --chains $(SCAN_CHAINS) \
	  --chain $(BROKEN_CHAIN) --out $(LAYOUT_VERIF_DIR)/scan_broken/cbuf_broken.v > $@ 2>&1 || { cat $@; exit 1; }
	$(FOUR_STATE_SIM) cbuf_scan_shift_tb $(LAYOUT_VERIF_DIR)/scan_placed/cells.sv $(SCAN_MODELS) $(LAYOUT_VERIF_DIR)/scan_broken/cbuf_broken.v \
	  tb/cbuf_scan_shift_tb.sv +chains=$(LAYOUT_VERIF_DIR)/scan_placed/chains.txt >> $@ 2>&1
	@tail -n 8 $@ | grep -qx 'BENCH FAIL' && grep -q '^chain *$(BROKEN_CHAIN) .*: FAIL$$' $@ && grep -q '^15 of 16 chains pass' $@ \
	  || { tail -20 $@; echo "the scan shift bench does not fail chain $(BROKEN_CHAIN) alone"; rm -f $@; exit 1; }

# CHECKS
# The macros, the Vt mix, the floorplan and the scan chains of the design's own outputs.
CHECKS_DIR = $(REPORTS)/checks
CHECK_SOURCES = scripts/check_wide_ram.py scripts/check_vt_share.py scripts/cell_counts.py scripts/check_floorplan.tcl $(LEVEL_TARGETS)
CHECK_WIDE_RAM = python3 scripts/check_wide_ram.py
CHECK_VT_SHARE = python3 scripts/check_vt_share.py --max-pct $(SLVT_LIMIT)
CHECK_FLOORPLAN = scripts/check_floorplan.tcl $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES))

checks: $(addprefix $(CHECKS_DIR)/,wide_ram_synth.txt wide_ram_placed.txt vt_share_placed.txt floorplan_floorplan.txt floorplan_placed.txt spare_guard.txt)
	@tail -qn 1 $^

# $(call check,NAME,PREREQUISITE,INPUT,COMMAND)
define check
$(STAMPS)/check_$(1).sha: $(2) FORCE
	$$(call stamp,$(3) $(CHECK_SOURCES) build/kit/asap7.sha,$(4))

$(CHECKS_DIR)/$(1).txt: $(STAMPS)/check_$(1).sha
	@mkdir -p $(CHECKS_DIR)
	$(4) $(3) > $$@ 2>&1 || { grep FAIL $$@ || tail -20 $$@; exit 1; }
	@tail -n 1 $$@ | grep -q ': PASS' || { tail -20 $$@; echo "$(1) ends without a verdict"; exit 1; }
endef

$(eval $(call check,wide_ram_synth,$(SYNTH_NETLIST),$(SYNTH_NETLIST),$(CHECK_WIDE_RAM)))
$(eval $(call check,wide_ram_placed,$(BUILD)/placed.odb,$(BUILD)/placed.def,$(CHECK_WIDE_RAM)))
$(eval $(call check,vt_share_placed,$(BUILD)/placed.odb,$(BUILD)/placed.def,$(CHECK_VT_SHARE)))
$(eval $(call check,floorplan_floorplan,$(BUILD)/floorplan.odb,$(BUILD)/floorplan.def,$(CHECK_FLOORPLAN) --targets $(LEVEL_TARGETS) --stage floorplan --before-stitching --def))
$(eval $(call check,floorplan_placed,$(BUILD)/placed.odb,$(BUILD)/placed.def,$(CHECK_FLOORPLAN) --targets $(LEVEL_TARGETS) --stage place --def))

# SPARE GUARD
# Every stage counts the spares before it writes its database. The count must stop on a copy
# of the placed layout with one spare removed, one resized and one output connected.
SPARE_CASES = removed resized connected

$(CHECKS_DIR)/spare_guard.txt: $(BUILD)/placed.odb flow/spares.tcl tests/cases/spare_guard.tcl
	@mkdir -p $(CHECKS_DIR) $(LOGS)
	rm -f $@.new
	for case in $(SPARE_CASES); do \
	  SPARE_CASE=$$case STAGE_INPUT=$(BUILD)/placed.odb $(PLACE_ROUTE) -log $(LOGS)/spare_guard_$$case.log \
	    tests/cases/spare_guard.tcl > /dev/null || { tail -5 $(LOGS)/spare_guard_$$case.log; exit 1; }; \
	  grep '^spare_guard:' $(LOGS)/spare_guard_$$case.log >> $@.new; done
	echo "spare_guard: the count stopped on all $(words $(SPARE_CASES)) faults" >> $@.new
	mv $@.new $@

# FAULT CASES
# Each check must fail, with its own message, on copies of the design's outputs that hold
# one fault each.
BAD_INPUTS = $(BUILD)/bad_inputs

check-faults: $(CHECKS_DIR)/faults.txt
	@cat $<

$(STAMPS)/faults.sha: $(SYNTH_NETLIST) $(BUILD)/floorplan.odb $(BUILD)/placed.odb FORCE
	$(call stamp,$(SYNTH_NETLIST) $(BUILD)/floorplan.def $(BUILD)/placed.def tests/cases/make_bad_inputs.py \
	  scripts/check_faults.py $(CHECK_SOURCES) build/kit/asap7.sha,$(CHECK_WIDE_RAM) $(CHECK_VT_SHARE) $(CHECK_FLOORPLAN))

$(CHECKS_DIR)/faults.txt: $(STAMPS)/faults.sha
	@mkdir -p $(CHECKS_DIR) $(LOGS)
	rm -rf $(BAD_INPUTS)
	python3 tests/cases/make_bad_inputs.py --netlist $(SYNTH_NETLIST) --floorplan $(BUILD)/floorplan.def \
	  --placed $(BUILD)/placed.def --targets $(LEVEL_TARGETS) $(addprefix --lef ,$(MACRO_LEF_FILES)) --out $(BAD_INPUTS) \
	  > $(LOGS)/bad_inputs.log
	python3 scripts/check_faults.py --jobs $(THREADS) --check wide_ram='$(CHECK_WIDE_RAM)' \
	  --check vt_share='$(CHECK_VT_SHARE)' --check floorplan='$(CHECK_FLOORPLAN)' $(BAD_INPUTS)/cases.json > $@ \
	  || { cat $@; exit 1; }

# MEMORY MAP
# The map's macro instances against the synthesized netlist, and its opcodes and header
# fields against the interface note. Copies of the map with one fault each must fail.
MEMORY_MAP = doc/memory_map.rst
CHECK_MEMORY_MAP = python3 scripts/check_memory_map.py --interface doc/interface.rst --netlist $(SYNTH_NETLIST)
MEMORY_MAP_SOURCES = $(MEMORY_MAP) doc/interface.rst $(SYNTH_NETLIST) scripts/check_memory_map.py
BAD_MAPS = $(BUILD)/bad_memory_maps

check-memory-map: $(CHECKS_DIR)/memory_map.txt $(CHECKS_DIR)/memory_map_faults.txt
	@tail -qn 1 $^

$(CHECKS_DIR)/memory_map.txt: $(MEMORY_MAP_SOURCES)
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_MEMORY_MAP) --map $(MEMORY_MAP) > $@ 2>&1 || { cat $@; exit 1; }

$(CHECKS_DIR)/memory_map_faults.txt: $(MEMORY_MAP_SOURCES) tests/cases/bad_memory_maps.py scripts/check_faults.py
	@mkdir -p $(CHECKS_DIR)
	rm -rf $(BAD_MAPS)
	python3 tests/cases/bad_memory_maps.py --map $(MEMORY_MAP) --out $(BAD_MAPS) > $(CHECKS_DIR)/bad_memory_maps.log \
	  || { cat $(CHECKS_DIR)/bad_memory_maps.log; exit 1; }
	python3 scripts/check_faults.py --jobs 1 --check memory_map='$(CHECK_MEMORY_MAP)' $(BAD_MAPS)/cases.json > $@ \
	  || { cat $@; exit 1; }

# DOCUMENTS
# Every committed reStructuredText file must parse with docutils without a warning or an
# error. Copies of the README with one row, or one cell, of a list table indented by four or
# five spaces must fail.
DOC_FILES = $(shell git ls-files '*.rst')
CHECK_DOCS = python3 scripts/check_docs.py
BAD_DOCS = $(BUILD)/bad_docs

check-docs: $(CHECKS_DIR)/docs.txt $(CHECKS_DIR)/docs_faults.txt
	@tail -qn 1 $^

$(CHECKS_DIR)/docs.txt: $(DOC_FILES) scripts/check_docs.py
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_DOCS) $(DOC_FILES) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(CHECKS_DIR)/docs_faults.txt: README.rst scripts/check_docs.py tests/cases/bad_docs.py scripts/check_faults.py
	@mkdir -p $(CHECKS_DIR)
	rm -rf $(BAD_DOCS)
	python3 tests/cases/bad_docs.py --source README.rst --out $(BAD_DOCS) > $(CHECKS_DIR)/bad_docs.log \
	  || { cat $(CHECKS_DIR)/bad_docs.log; exit 1; }
	python3 scripts/check_faults.py --jobs 1 --check docs='$(CHECK_DOCS)' $(BAD_DOCS)/cases.json > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

# RELEASED LAYOUTS
# Releases 2.2 and 3.0 are the bases of later metal-only fixes, so main must rebuild their
# layouts byte for byte, as it must release 4.1's once it has landed. Release 4.1 supersedes
# release 4.0, whose layout is rebuilt from its own commit. The sums of each one's placed DEF, final DEF and final netlist are
# committed with their generator under its views, at the thread count of the release run. CI
# checks the placed DEF and make signoff the final files. The check must fail on a build of
# release 2.2 whose settings file moves one M9 strap group by one track.
LAYOUT_SUMS = views/$(RELEASE)/layout.sha256
LAYOUT_SUMS_CHECK = python3 scripts/layout_sums.py --build $(BUILD) --sums $(LAYOUT_SUMS) --threads $(THREADS)
LAYOUT_FAULT_BUILD = build/layout_sums_fault
LAYOUT_FAULT_SETTINGS = tests/cases/moved_strap.tcl

.PHONY: layout-sums layout-sums-placed layout-sums-final layout-sums-fault

layout-sums:
	python3 scripts/layout_sums.py --build $(BUILD) --sums $(LAYOUT_SUMS) --threads $(THREADS) --write --release $(RELEASE)

layout-sums-placed: $(CHECKS_DIR)/layout_sums_placed.txt
layout-sums-final: $(CHECKS_DIR)/layout_sums_final.txt
layout-sums-fault: $(CHECKS_DIR)/layout_sums_fault.txt

$(CHECKS_DIR)/layout_sums_%.txt: $(BUILD)/%.odb scripts/layout_sums.py $(LAYOUT_SUMS)
	@mkdir -p $(CHECKS_DIR)
	$(LAYOUT_SUMS_CHECK) --stage $* > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(CHECKS_DIR)/layout_sums_fault.txt: $(BUILD)/placed.odb $(LAYOUT_FAULT_SETTINGS) scripts/layout_sums.py $(LAYOUT_SUMS)
	@mkdir -p $(CHECKS_DIR)
	$(MAKE) -s LEVEL=cbuf_1200 BUILD=$(LAYOUT_FAULT_BUILD) LEVEL_SETTINGS=$(LAYOUT_FAULT_SETTINGS) place > $(LOGS)/layout_sums_fault.log
	if python3 scripts/layout_sums.py --build $(LAYOUT_FAULT_BUILD) --sums $(LAYOUT_SUMS) --threads $(THREADS) --stage placed \
	  > $@.new; then cat $@.new; echo "the sums check passed a layout with a moved strap group"; exit 1; fi
	@grep -q '^FAIL placed.def: ' $@.new || { cat $@.new; echo "the sums check failed for another reason"; exit 1; }
	echo "layout_sums: the check failed on the placed layout built with $(LAYOUT_FAULT_SETTINGS)" >> $@.new
	mv $@.new $@

# CI
# The checks of the documents and the memory map run once. The benches run once for each core
# period of the levels, through one level of that period, after the bench builds of each grade.
# The period sets run side by side with the levels, each of which runs its flow to placement
# and its own checks in its own build folder, one level after another. Each period set writes
# its own log, whose end is shown.
CI_SHARED = check-memory-map check-docs
CI_BENCH = test reset-seeds
CI_LEVEL = ci-flow equivalence checks check-faults scan-shift $(LEVEL_CI_CHECKS)
PERIOD_LEVELS = cbuf_1200 cbuf_1333
CI_LOGS = build/ci

.PHONY: ci-level ci-levels ci-periods signoff-early signoff-grade

# A bench build keeps about three cores busy, so five are made side by side.
ci: $(CI_SHARED)
	for level in $(PERIOD_LEVELS); do $(MAKE) -j 5 LEVEL=$$level bench-builds || exit 1; done
	$(MAKE) -j 3 ci-periods ci-levels

ci-periods: $(addprefix $(CI_LOGS)/bench_,$(addsuffix .done,$(PERIOD_LEVELS)))

$(CI_LOGS)/bench_%.done: FORCE
	@mkdir -p $(CI_LOGS)
	$(MAKE) -j 1 LEVEL=$* $(CI_BENCH) > $(CI_LOGS)/bench_$*.log 2>&1 \
	  || { tail -40 $(CI_LOGS)/bench_$*.log; echo "the benches of $* failed"; exit 1; }
	@echo "$*: $$(grep -c ':BENCH PASS$$' $(CI_LOGS)/bench_$*.log) bench runs end in BENCH PASS"
	@grep ': [0-9]* of [0-9]* runs pass$$' $(CI_LOGS)/bench_$*.log
	touch $@

ci-levels:
	for level in $(LEVELS); do $(MAKE) -j 1 LEVEL=$$level ci-level || exit 1; done

ci-level: $(CI_LEVEL)

# BACK END
include flow/backend.mk
include handoff.mk
include eco/eco2.mk

# SIGN-OFF IN CI
# The sign-off command's function checks on the sources, once for each other core period too, since
# the period levels differ in their RTL (the 1.333 GHz grade's prefix cut), then each level's lock
# check and its early checks of the constraints and taps on its placed DEF. Each run empties its own
# folder.
SIGNOFF_CI_CHECKS = lock,design,bench,mutants,coverage
SIGNOFF_GRADE_CHECKS = design,bench,mutants,coverage

# Two phases, each within the machine's 15 cores at 5 threads a run, whatever THREADS says: first
# the function checks of both core periods and ECO 2's part side by side, then the three levels'
# early checks side by side. Each sign-off run goes into its own folder. ECO 2's part runs, at
# each core period, reset_noc_late on the patched copy and the design and bench checks of ECO 2's
# configuration on the patched RTL. With four parts at 8 threads each, 32 jobs on 15 cores, a
# mutants run once ended in ERROR with its bench script not started ("Text file busy"), a fault of
# the sign-off command under load, not of the design or bench.
CI_THREADS = 5
SIGNOFF_CI_EARLY = $(addprefix signoff-ci-early-,$(LEVELS))
.PHONY: signoff-ci-main signoff-ci-grades signoff-ci-eco2 signoff-ci-early $(SIGNOFF_CI_EARLY)

signoff-ci:
	$(MAKE) -j 3 signoff-ci-main signoff-ci-grades signoff-ci-eco2
	$(MAKE) -j 3 signoff-ci-early

signoff-ci-eco2:
	for level in $(PERIOD_LEVELS); do $(MAKE) LEVEL=$$level THREADS=$(CI_THREADS) eco2-src eco2-case && \
	  signoff run signoff/$${level}_eco2.toml --only design,bench -j $(CI_THREADS) --out build/signoff/ci_eco2_$$level \
	  || exit 1; done

signoff-ci-main:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j $(CI_THREADS) --out build/signoff/ci

signoff-ci-grades:
	for level in $(filter-out $(LEVEL),$(PERIOD_LEVELS)); do \
	  $(MAKE) LEVEL=$$level THREADS=$(CI_THREADS) signoff-grade || exit 1; done

signoff-ci-early: $(SIGNOFF_CI_EARLY)

$(SIGNOFF_CI_EARLY): signoff-ci-early-%:
	$(MAKE) LEVEL=$* THREADS=$(CI_THREADS) signoff-early

# The bench, mutants and coverage of the level's grade at its core period.
signoff-grade:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_GRADE_CHECKS) -j $(THREADS) --out build/signoff/ci_$(GRADE)

signoff-early: $(BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --only lock -j $(THREADS) --out build/signoff/lock_$(LEVEL)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def -j $(THREADS) --out build/signoff/early_$(LEVEL)

# OWN SIGN-OFF CHECKS
# What the sign-off command does not measure, run on the final layout after it: the own
# benches, the macros, the Vt mix, the floorplan and layers, and a shift through every chain.
$(eval $(call check,wide_ram_final,$(BUILD)/final.odb,$(BUILD)/final.def,$(CHECK_WIDE_RAM)))
$(eval $(call check,vt_share_final,$(BUILD)/final.odb,$(BUILD)/final.def,$(CHECK_VT_SHARE)))
# A metal fix lists the spares that it took into use, which the check holds to their new nets.
USED_SPARES ?=
USED_SPARES_OPTION = $(if $(USED_SPARES),--used-spares $(USED_SPARES))
$(eval $(call check,floorplan_final,$(BUILD)/final.odb,$(BUILD)/final.def,$(CHECK_FLOORPLAN) --targets $(LEVEL_TARGETS) --stage final $(USED_SPARES_OPTION) --def))
$(eval $(call scan_shift,final,$(BUILD)/final.v,$(BUILD)/final.odb,$(REPORTS)/scan_order.txt))

# The floorplan check must also fail on copies of the final layout without one cluster, with
# one spare input open and with one spare flop clocked from the other clock.
BAD_SPARES = $(BUILD)/bad_spares

$(CHECKS_DIR)/spare_faults.txt: $(BUILD)/final.odb tests/cases/bad_spares.py tests/cases/make_bad_inputs.py \
  scripts/check_faults.py $(CHECK_SOURCES)
	@mkdir -p $(CHECKS_DIR) $(LOGS)
	rm -rf $(BAD_SPARES)
	python3 tests/cases/bad_spares.py --final $(BUILD)/final.def --targets $(LEVEL_TARGETS) $(USED_SPARES_OPTION) --out $(BAD_SPARES) \
	  > $(LOGS)/bad_spares.log \
	  || { cat $(LOGS)/bad_spares.log; exit 1; }
	python3 scripts/check_faults.py --jobs $(THREADS) --check floorplan='$(CHECK_FLOORPLAN)' $(BAD_SPARES)/cases.json \
	  > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

checks-final: $(addprefix $(CHECKS_DIR)/,wide_ram_final.txt vt_share_final.txt floorplan_final.txt spare_faults.txt)
	@tail -qn 1 $^

scan-shift-final: $(LAYOUT_TEST_DIR)/scan_shift_final.log
	@grep -H -e '^BENCH' -e 'chains pass' $^

# Each command that fails sets the status with which make signoff ends. ECO 2's sign-off and
# checks follow those of the level's release.
OWN_SIGNOFF_CHECKS = $(MAKE) $(LEVEL_SIGNOFF_CHECKS) checks-final scan-shift-final || status=1; \
  $(MAKE) eco2-signoff || status=1

# WALL TIMES
times:
	@for step in synth floorplan pdn scan_swap global_place scan_stitch place report equivalence; do \
	  [ -f $(LOGS)/$$step.time ] && printf '%-14s %8s s\n' $$step "$$(tail -1 $(LOGS)/$$step.time)"; done; true

clean:
	rm -rf $(BUILD)

FORCE:
