.PHONY: cts global-route route gds spare-cells views final-report final-picture final-maps hold-buffers final-equivalence backend signoff signoff-level \
  backend-times

# CORNERS AND MODES
# From the clock tree on, every stage times both modes at the slow and the fast corner.
# The typical corner serves the final report and the hand-off views. A level may name a shift
# SDC of its own, and the views take each mode's file from MODE_SDC_func and MODE_SDC_shift.
# A make run for another level exports its SHIFT_SDC, so the level's own choice is taken here.
SHIFT_SDC := $(or $(LEVEL_SHIFT_SDC),constraints/cbuf_shift.sdc)
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)
LIB_FILES_FF = $(subst _SS_,_FF_,$(LIB_FILES_SS))
LIB_FILES_TT = $(subst _SS_,_TT_,$(LIB_FILES_SS))
VIEW_CORNERS = SS TT FF
ROUTE_THREADS = 8
VIEWS = $(BUILD)/views
export SHIFT_SDC LIB_FILES_FF LIB_FILES_TT

# BACKEND STAGES
# Like the layout stages, with both SDC files and the scene set-up in the stamp. A stage
# given a thread count runs with it, whatever THREADS says.
# $(call backend_stage,SCRIPT,OUTPUT,INPUT,THREADS)
define backend_stage
$(STAMPS)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) flow/$(1).tcl flow/scenes.tcl $$(call hooks_of,flow/$(1).tcl flow/scenes.tcl) \
	  $(FUNC_SDC) $(SHIFT_SDC) $(DESIGN_FILE) $(LEVEL_FILES),$(LAYOUT_DONT_USE) $(4))

$(if $(4),$(BUILD)/$(2).odb: private THREADS = $(4))
$(BUILD)/$(2).odb: $(STAMPS)/$(2).sha
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE_INPUT=$(3) STAGE_ODB=$$@ STAGE_DEF=$(BUILD)/$(2).def STAGE_NETLIST=$(BUILD)/$(2).v REPORTS=$(REPORTS) \
	  $(TIMED) $(LOGS)/$(1).time $$(PLACE_ROUTE) -log $(LOGS)/$(1).log flow/$(1).tcl > /dev/null \
	  || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

$(eval $(call backend_stage,cts,cts,$(BUILD)/placed.odb))
$(eval $(call backend_stage,scan_order,scan_order,$(BUILD)/cts.odb))
$(eval $(call backend_stage,tree_repair,tree_repair,$(BUILD)/scan_order.odb))
$(eval $(call backend_stage,global_route,global_route,$(BUILD)/tree_repair.odb,$(ROUTE_THREADS)))
$(eval $(call backend_stage,route,routed,$(BUILD)/global_route.odb,$(ROUTE_THREADS)))
$(eval $(call backend_stage,hold_eco,hold_eco,$(BUILD)/routed.odb,$(ROUTE_THREADS)))
$(eval $(call backend_stage,route_eco,final,$(BUILD)/hold_eco.odb,$(ROUTE_THREADS)))

cts: $(BUILD)/tree_repair.odb
global-route: $(BUILD)/global_route.odb
route: $(BUILD)/final.odb

# SPARE CELLS
# Each spare cell's delay at SS driving 25 um, the cluster's leakage, and the spare flops'
# clock power at TT at the level's periods, from the kit's Liberty, for the clusters and flops of
# the final layout.
spare-cells: $(REPORTS)/spare_cells.txt

$(REPORTS)/spare_cells.txt: $(BUILD)/final.odb scripts/spare_cells.py $(DESIGN_FILE)
	python3 scripts/spare_cells.py --lib-dir $(LIB) --rc $(KIT_DIR)/setRC.tcl \
	  --core-period-ns $(call DESIGN_PERIOD_PS,core_clk)e-3 --noc-period-ns $(call DESIGN_PERIOD_PS,noc_clk)e-3 \
	  --core-flops $$(grep -c '^ *- spare_[0-9]*_SDFHx1_[0-9]_core_clk ' $(BUILD)/final.def) \
	  --noc-flops $$(grep -c '^ *- spare_[0-9]*_SDFHx1_[0-9]_noc_clk ' $(BUILD)/final.def) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# GDS
# The memories have no layout in the kit, so their cells stay empty.
GDS_FILES = $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	$(TIMED) $(LOGS)/gds.time python3 flow/gds.py --def $(BUILD)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES) --gds $(GDS_FILES) --top cbuf \
	  --allow-empty 'fakeram.*' --out $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# HAND-OFF VIEWS
MODES = func shift
VIEW_FILES = $(addprefix $(VIEWS)/,cbuf.gds cbuf.lef cbuf.v cbuf_func.sdc cbuf_shift.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cbuf_$(corner).spef \
    $(foreach mode,$(MODES),$(VIEWS)/cbuf_$(mode)_$(corner).lib))
VIEW_CHECKS = $(addprefix $(CHECKS_DIR)/,abstract.txt abstract_faults.txt timing_model.txt timing_model_faults.txt)

views: $(VIEW_FILES) $(VIEW_CHECKS)
	@tail -qn 1 $(VIEW_CHECKS)

$(VIEWS)/cbuf.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/cbuf.v: $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.v $@

# ABSTRACT
# The writer stops on any cell or shape below M5 in the keep-out square, whose side the level's
# targets give. Its check must fail on copies of the abstract with the whole outline obstructed,
# a pin on the east edge, two PE lanes swapped and the square notched at the wrong side, and the
# writer must stop on a copy of the layout with a cell, an M3 wire and an M2 fill in the square.
ABSTRACT_CHECK = python3 scripts/check_abstract.py
BAD_ABSTRACTS = $(BUILD)/bad_abstracts

$(VIEWS)/cbuf.lef: $(BUILD)/final.odb flow/abstract.tcl $(LEVEL_TARGETS)
	@mkdir -p $(VIEWS) $(LOGS)
	STAGE_INPUT=$< VIEW_LEF=$@ $(PLACE_ROUTE) -log $(LOGS)/abstract.log flow/abstract.tcl > /dev/null \
	  || { grep abstract: $(LOGS)/abstract.log || tail -20 $(LOGS)/abstract.log; exit 1; }

$(CHECKS_DIR)/abstract.txt: $(VIEWS)/cbuf.lef scripts/check_abstract.py $(LEVEL_TARGETS)
	@mkdir -p $(CHECKS_DIR)
	$(ABSTRACT_CHECK) --targets $(LEVEL_TARGETS) $< > $@ 2>&1 || { grep FAIL $@ || tail -20 $@; exit 1; }

$(CHECKS_DIR)/abstract_faults.txt: $(VIEWS)/cbuf.lef $(BUILD)/final.odb flow/abstract.tcl scripts/check_abstract.py $(LEVEL_TARGETS) \
  scripts/check_faults.py tests/cases/make_bad_abstracts.py tests/cases/keepout_intrusion.tcl
	@mkdir -p $(CHECKS_DIR) $(LOGS)
	rm -rf $(BAD_ABSTRACTS)
	python3 tests/cases/make_bad_abstracts.py --lef $(VIEWS)/cbuf.lef --targets $(LEVEL_TARGETS) --out $(BAD_ABSTRACTS) > $(LOGS)/bad_abstracts.log
	python3 scripts/check_faults.py --jobs $(THREADS) --check abstract='$(ABSTRACT_CHECK)' \
	  $(BAD_ABSTRACTS)/cases.json > $@.new || { cat $@.new; exit 1; }
	STAGE_INPUT=$(BUILD)/final.odb STAGE_ODB=$(BAD_ABSTRACTS)/intruded.odb \
	  $(PLACE_ROUTE) -log $(LOGS)/keepout_intrusion.log tests/cases/keepout_intrusion.tcl > /dev/null
	if STAGE_INPUT=$(BAD_ABSTRACTS)/intruded.odb VIEW_LEF=$(BAD_ABSTRACTS)/intruded.lef \
	  $(PLACE_ROUTE) -log $(LOGS)/abstract_intruded.log flow/abstract.tcl > /dev/null; then \
	  echo "the abstract was written from a layout with shapes in the keep-out"; exit 1; fi
	grep -q 'in the keep-out: cell keepout_intruder ' $(LOGS)/abstract_intruded.log \
	  && grep -q 'in the keep-out: net keepout_intruder_net ' $(LOGS)/abstract_intruded.log \
	  && grep -q 'in the keep-out: fill on M2' $(LOGS)/abstract_intruded.log \
	  || { tail -20 $(LOGS)/abstract_intruded.log; echo "the writer did not name every intruder"; exit 1; }
	printf '%-24s %-10s %s\n' intruded writer "$$(grep -m1 '^Error' $(LOGS)/abstract_intruded.log)" >> $@.new
	echo "abstract: the check failed on every bad copy and the writer stopped on the intruded layout" >> $@.new
	mv $@.new $@

# TIMING MODELS AND PARASITICS
# A timing model counts the clock port's driving cell into every arc, so the models are
# written from the SDC files without their set_driving_cell lines. Each corner has a
# session of its own, since with several corners loaded every model would get the slow
# clock-to-output times. That session writes the SPEF and the models of both modes.
$(foreach mode,$(MODES),$(eval $(BUILD)/model_$(mode).sdc: $(MODE_SDC_$(mode))))
$(BUILD)/model_%.sdc:
	sed '/set_driving_cell/d' $(MODE_SDC_$*) > $@

$(VIEWS)/cbuf_func_%.lib $(VIEWS)/cbuf_shift_%.lib $(VIEWS)/cbuf_%.spef: $(BUILD)/final.odb \
  $(BUILD)/model_func.sdc $(BUILD)/model_shift.sdc flow/timing_view.tcl flow/scenes.tcl \
  $(call hooks_of,flow/timing_view.tcl flow/scenes.tcl)
	@mkdir -p $(VIEWS) $(LOGS)
	FUNC_SDC=$(BUILD)/model_func.sdc SHIFT_SDC=$(BUILD)/model_shift.sdc STAGE_INPUT=$(BUILD)/final.odb VIEW_CORNER=$* \
	  VIEW_FUNC_LIB=$(VIEWS)/cbuf_func_$*.lib VIEW_SHIFT_LIB=$(VIEWS)/cbuf_shift_$*.lib VIEW_SPEF=$(VIEWS)/cbuf_$*.spef \
	  $(TIMED) $(LOGS)/timing_view_$*.time \
	  $(PLACE_ROUTE) -log $(LOGS)/timing_view_$*.log flow/timing_view.tcl > /dev/null \
	  || { tail -20 $(LOGS)/timing_view_$*.log; exit 1; }

# TIMING MODEL CHECK
# At each corner and in each mode, the model's setup and hold at every input and its
# clock-to-output at every output against the routed netlist with its SPEF, under the same
# port constraints. The check must also fail on a copy of the typical functional model in
# which one pe_op_data bit comes 15 ps later and one pe_wb_data bit needs 15 ps more setup
# and hold.
MODEL_CHECK_DIR = $(BUILD)/model_check
EDITED_CORNER = TT
EDITED_OUTPUT = pe_op_data[100]
EDITED_INPUT = pe_wb_data[5]

# $(call model_check,MODE,CORNER)
define model_check
$(MODEL_CHECK_DIR)/flat_$(1)_$(2).txt: $(VIEWS)/cbuf.v $(VIEWS)/cbuf_$(2).spef $(BUILD)/model_$(1).sdc \
  scripts/check_timing_model.tcl
	@mkdir -p $(MODEL_CHECK_DIR) $(LOGS)
	MODEL_ROLE=flat MODEL_MODE=$(1) MODEL_CORNER=$(2) MODEL_DIR=$(MODEL_CHECK_DIR) MODEL_NETLIST=$(VIEWS)/cbuf.v \
	  MODEL_SDC=$(BUILD)/model_$(1).sdc MODEL_SPEF=$(VIEWS)/cbuf_$(2).spef \
	  $$(PLACE_ROUTE) -log $(LOGS)/model_check_flat_$(1)_$(2).log scripts/check_timing_model.tcl > /dev/null \
	  || { tail -20 $(LOGS)/model_check_flat_$(1)_$(2).log; exit 1; }

$(MODEL_CHECK_DIR)/report_$(1)_$(2).txt: $(MODEL_CHECK_DIR)/flat_$(1)_$(2).txt $(VIEWS)/cbuf_$(1)_$(2).lib $(VIEWS)/cbuf.lef
	MODEL_ROLE=model MODEL_MODE=$(1) MODEL_CORNER=$(2) MODEL_DIR=$(MODEL_CHECK_DIR) MODEL_LEF=$(VIEWS)/cbuf.lef \
	  MODEL_LIB=$(VIEWS)/cbuf_$(1)_$(2).lib MODEL_REPORT=$$@.new \
	  $$(PLACE_ROUTE) -log $(LOGS)/model_check_$(1)_$(2).log scripts/check_timing_model.tcl > /dev/null \
	  || { grep -s FAIL $$@.new || tail -20 $(LOGS)/model_check_$(1)_$(2).log; exit 1; }
	mv $$@.new $$@
endef

$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_check,$(mode),$(corner)))))

# A level that times scan_en in shift also compares its setup and hold against each clock alone.
ifeq ($(SCAN_EN_TIMED),1)
$(MODEL_CHECK_DIR)/flat_shift_%.txt $(MODEL_CHECK_DIR)/report_shift_%.txt: export MODEL_CLOCK_PORTS = scan_en
endif

MODEL_REPORTS = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(MODEL_CHECK_DIR)/report_$(mode)_$(corner).txt))

$(CHECKS_DIR)/timing_model.txt: $(MODEL_REPORTS)
	@mkdir -p $(CHECKS_DIR)
	{ echo "# generated by make views from scripts/check_timing_model.tcl; differences are the model's figure less the flat one"; \
	  printf '%-5s %-6s %-3s %-16s %-22s %4s %9s %8s %6s  %s\n' verdict mode cnr group check ports difference_ps \
	    model_ps limit_ps worst_port; \
	  cat $^; echo "timing_model: PASS, $$(cat $^ | grep -c '^PASS') group checks within the tolerance and" \
	    "$$(cat $^ | grep -c '^NONE') untimed on both sides"; } > $@

$(MODEL_CHECK_DIR)/edited_func_$(EDITED_CORNER).lib: $(VIEWS)/cbuf_func_$(EDITED_CORNER).lib tests/cases/edit_model_arc.py
	python3 tests/cases/edit_model_arc.py --lib $< --pin '$(EDITED_OUTPUT)' --pin '$(EDITED_INPUT)' --ps 15 --out $@

$(CHECKS_DIR)/timing_model_faults.txt: $(MODEL_CHECK_DIR)/flat_func_$(EDITED_CORNER).txt \
  $(MODEL_CHECK_DIR)/edited_func_$(EDITED_CORNER).lib $(VIEWS)/cbuf.lef scripts/check_timing_model.tcl
	@mkdir -p $(CHECKS_DIR)
	if MODEL_ROLE=model MODEL_MODE=func MODEL_CORNER=$(EDITED_CORNER) MODEL_DIR=$(MODEL_CHECK_DIR) \
	  MODEL_LEF=$(VIEWS)/cbuf.lef MODEL_LIB=$(MODEL_CHECK_DIR)/edited_func_$(EDITED_CORNER).lib MODEL_REPORT=$@.new \
	  $(PLACE_ROUTE) -log $(LOGS)/model_check_edited.log scripts/check_timing_model.tcl > /dev/null; then \
	  echo "the timing model check passed a model with an edited arc"; exit 1; fi
	for expected in '$(EDITED_OUTPUT) clock_to_output_late' '$(EDITED_INPUT) setup' '$(EDITED_INPUT) hold'; do \
	  set -- $$expected; awk -v port="$$1" -v check="$$2" '$$1 == "FAIL" && $$3 == "$(EDITED_CORNER)" \
	    && $$5 == check && $$NF == port { found = 1 } END { exit !found }' $@.new \
	  || { cat $@.new; echo "the check did not fail on $$2 at $$1"; exit 1; }; done
	test "$$(grep -c '^FAIL' $@.new)" -le 4 || { cat $@.new; echo "the check failed on arcs that were not edited"; exit 1; }
	echo "timing_model: the check failed on the model with the edited arcs of $(EDITED_OUTPUT) and $(EDITED_INPUT)" >> $@.new
	mv $@.new $@

# SCAN_EN ARCS
# A level that times scan_en in shift (SCAN_EN_TIMED = 1) hands off shift models with its setup
# and hold against both clocks. The check must also fail on copies of the FF shift model without
# any scan_en arc and without only its hold against noc_clk.
SCAN_EN_CLOCKS = core_clk noc_clk
CHECK_SCAN_EN_ARCS = python3 scripts/check_scan_en_arcs.py $(addprefix --clock ,$(SCAN_EN_CLOCKS))
SHIFT_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cbuf_shift_$(corner).lib)
BAD_SCAN_EN_ARCS = $(BUILD)/bad_scan_en_arcs

.PHONY: scan-en-arcs

$(CHECKS_DIR)/scan_en_arcs.txt: $(SHIFT_MODELS) scripts/check_scan_en_arcs.py
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_SCAN_EN_ARCS) $(SHIFT_MODELS) > $@.new || { grep FAIL $@.new || cat $@.new; exit 1; }
	mv $@.new $@

$(CHECKS_DIR)/scan_en_arcs_faults.txt: $(VIEWS)/cbuf_shift_FF.lib scripts/check_scan_en_arcs.py \
  tests/cases/make_bad_scan_en_arcs.py scripts/check_faults.py
	@mkdir -p $(CHECKS_DIR) $(LOGS)
	rm -rf $(BAD_SCAN_EN_ARCS)
	python3 tests/cases/make_bad_scan_en_arcs.py --lib $< --out $(BAD_SCAN_EN_ARCS) > $(LOGS)/bad_scan_en_arcs.log \
	  || { cat $(LOGS)/bad_scan_en_arcs.log; exit 1; }
	python3 scripts/check_faults.py --jobs $(THREADS) --check scan_en_arcs='$(CHECK_SCAN_EN_ARCS)' \
	  $(BAD_SCAN_EN_ARCS)/cases.json > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

scan-en-arcs: $(CHECKS_DIR)/scan_en_arcs.txt $(CHECKS_DIR)/scan_en_arcs_faults.txt
	@tail -qn 1 $^

ifeq ($(SCAN_EN_TIMED),1)
views: scan-en-arcs
endif

# FINAL REPORT AND PICTURE
# The report fails on negative slack in any scene, a broken slew, capacitance or fanout
# limit, a clock pin over 60 ps at the typical corner, a port register too far from its
# clock's mean arrival, too many SLVT cells or a port without a buffer.
final-report: $(REPORTS)/final_summary.txt
final-picture: $(REPORTS)/final.png

$(REPORTS)/final_summary.txt: $(BUILD)/final.odb $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cbuf_$(corner).spef) \
  flow/final_report.tcl flow/scenes.tcl $(call hooks_of,flow/final_report.tcl flow/scenes.tcl)
	STAGE_INPUT=$(BUILD)/final.odb VIEWS=$(VIEWS) REPORTS=$(REPORTS) SLVT_LIMIT=$(SLVT_LIMIT) \
	  $(TIMED) $(LOGS)/final_report.time $(PLACE_ROUTE) -log $(LOGS)/final_report.log flow/final_report.tcl > /dev/null \
	  || { tail -30 $(LOGS)/final_report.log; exit 1; }
	@if grep -E '$(PLACE_ROUTE_FAULTS)' $(LOGS)/final_report.log; then \
	  echo "the constraints name objects or clocks that the design lacks"; rm -f $@; exit 1; fi

# The picture of the GDS needs the layout viewer's Python module, which the kit's
# Python carries.
LAYOUT_PYTHON ?= $(PYTHON_EXE)

$(REPORTS)/final.png: $(BUILD)/final.gds flow/gds_picture.py $(LEVEL_TARGETS)
	@test -n "$(LAYOUT_PYTHON)" || { echo "no Python with the layout viewer's module: set PYTHON_EXE"; exit 1; }
	$(LAYOUT_PYTHON) flow/gds_picture.py --gds $(BUILD)/final.gds --targets $(LEVEL_TARGETS) --out $@ > $(LOGS)/final_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/final_picture.log; exit 1; }

# PLACEMENT DENSITY, ROUTING USAGE AND HOLD BUFFERS
final-maps: $(REPORTS)/density.png

$(REPORTS)/density.png: $(BUILD)/final.odb flow/maps.py flow/picture.py
	python3 flow/maps.py --def $(BUILD)/final.def --lef $(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES) \
	  --density $@ --congestion $(REPORTS)/congestion.png > $(LOGS)/maps.log 2>&1 || { tail -20 $(LOGS)/maps.log; exit 1; }

hold-buffers: $(REPORTS)/hold_buffers.txt
	@cat $<

$(REPORTS)/hold_buffers.txt: $(BUILD)/final.odb scripts/hold_buffers.tcl
	scripts/hold_buffers.tcl --def $(BUILD)/final.def $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES)) \
	  > $(LOGS)/hold_buffers.log 2>&1 || { tail -20 $(LOGS)/hold_buffers.log; exit 1; }
	sed -n '/^hold buffers in/,$$p' $(LOGS)/hold_buffers.log > $@
	@grep -q '^total ' $@ || { echo "$@ has no total"; exit 1; }

# EQUIVALENCE OF THE FINAL NETLIST
FINAL_EQ_DIR = $(BUILD)/equivalence_final

final-equivalence: $(FINAL_EQ_DIR)/verdict.txt

$(STAMPS)/final_equivalence.sha: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.v $(RTL_FILES) $(EQUIVALENCE_JOB))

$(FINAL_EQ_DIR)/verdict.txt: $(STAMPS)/final_equivalence.sha
	$(TIMED) $(LOGS)/final_equivalence.time $(EQUIVALENCE_JOB) $(FINAL_EQ_DIR) $(BUILD)/final.v $(SYNTH_DIR)/stages \
	  > $(LOGS)/final_equivalence.log 2>&1 || { tail -5 $(LOGS)/final_equivalence.log; exit 1; }
	tail -1 $(LOGS)/final_equivalence.log > $@

# FLOW POWER ESTIMATE
# The workload on the final netlist, with cell models made from the Liberty files, records the
# activity of every net over the whole run, and the flow's power report reads it at TT on the
# extracted wires. Sign-off measures power over the sustained run only, so this gives the
# whole workload's average, as the flow's estimate.
ACTIVITY_DIR = $(BUILD)/activity
ACTIVITY_SOURCES = $(ACTIVITY_DIR)/cells.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
  tb/models/fakeram7_64x21.sv $(BUILD)/final.v tb/cbuf_tb_player.sv tb/cbuf_tb.sv tb/cbuf_activity_tb.sv

.PHONY: flow-power

flow-power: $(REPORTS)/final_power.txt
	@sed -n '/^Group/,/^Total/p' $<

$(ACTIVITY_DIR)/cells.sv: $(BUILD)/final.odb scripts/scan_shift_bench.py
	python3 scripts/scan_shift_bench.py --netlist $(BUILD)/final.v --out $(ACTIVITY_DIR) $(LIB_FILES_SS) \
	  > $(LOGS)/activity_cells.log 2>&1 || { tail -5 $(LOGS)/activity_cells.log; exit 1; }

$(ACTIVITY_DIR)/obj/Vcbuf_activity_tb: $(ACTIVITY_SOURCES)
	$(BENCH_BUILD) --trace --trace-underscore --top-module cbuf_activity_tb -Mdir $(ACTIVITY_DIR)/obj $(ACTIVITY_SOURCES) \
	  > $(LOGS)/activity_build.log 2>&1 || { tail -20 $(LOGS)/activity_build.log; exit 1; }
	touch $@

$(ACTIVITY_DIR)/workload.log: $(ACTIVITY_DIR)/obj/Vcbuf_activity_tb tests/cases/workload.hex
	$< +test=workload +period_ns=$(BENCH_PERIOD_NS) +vcd=$(ACTIVITY_DIR)/workload.vcd > $@ 2>&1
	$(bench_passed)

$(REPORTS)/final_power.txt: $(ACTIVITY_DIR)/workload.log flow/power_report.tcl $(VIEWS)/cbuf_TT.spef
	STAGE_INPUT=$(BUILD)/final.odb POWER_SPEF=$(VIEWS)/cbuf_TT.spef POWER_VCD=$(ACTIVITY_DIR)/workload.vcd \
	  POWER_SCOPE=cbuf_activity_tb/bench/dut $(PLACE_ROUTE) -log $(LOGS)/final_power.log flow/power_report.tcl > /dev/null \
	  || { tail -20 $(LOGS)/final_power.log; exit 1; }
	sed -n '/^Annotated/,$$p' $(LOGS)/final_power.log > $@
	@grep -q '^Total ' $@ || { echo "$@ has no total"; exit 1; }

backend: $(BUILD)/final.gds views final-report final-picture final-maps hold-buffers final-equivalence flow-power spare-cells

# SIGN-OFF
# The whole sign-off run on the final layout, then the project's own sign-off scripts.
# OWN_SIGNOFF_CHECKS holds their commands, separated by semicolons. They run even where
# sign-off fails, and the target fails if either does.
OWN_SIGNOFF_CHECKS ?=

signoff-level: backend
	status=0; signoff run $(SIGNOFF_CONFIG) -j 8 || status=$$?; \
	$(if $(strip $(OWN_SIGNOFF_CHECKS)),$(OWN_SIGNOFF_CHECKS);) exit $$status

# Both levels, one after the other, each to its own verdict.
signoff:
	status=0; for level in $(LEVELS); do $(MAKE) LEVEL=$$level signoff-level || status=1; done; exit $$status

# WALL TIMES
backend-times:
	@for step in cts scan_order tree_repair global_route route hold_eco route_eco gds timing_view_SS timing_view_TT timing_view_FF final_report final_equivalence; do \
	  [ -f $(LOGS)/$$step.time ] && printf '%-16s %8s s\n' $$step "$$(tail -1 $(LOGS)/$$step.time)"; done; true
