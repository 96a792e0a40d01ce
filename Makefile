include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: all kit synth floorplan pdn scan global place report picture equivalence ci-flow times clean FORCE

THREADS ?= 4
BUILD ?= build/cbuf
STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
TIMED = /usr/bin/time -f %e -o

all: ci-flow picture equivalence

# CONTENT STAMPS
# A step runs again only when the content of its inputs or its settings changes: each
# stamp holds their sums and is rewritten only when these differ.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(strip $(2)) $(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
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
RTL_FILES ?= rtl/cbuf_pkg.sv $(filter-out rtl/cbuf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/cbuf_func.sdc
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*
SLVT_LIMIT = 32
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/cbuf_synth.v
export RTL_FILES FUNC_SDC DONT_USE_CELLS SYNTH_DIR

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha: $(KIT_DONE) FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) build/kit/asap7.sha,$(DONT_USE_CELLS) $(VTS))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_SDC=$(FUNC_SDC) $(TIMED) $(LOGS)/synth.time $(SYNTHESIZE) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	flow/cell_count.sh $@ $(SLVT_LIMIT) | tee $(SYNTH_DIR)/cell_count.txt

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF where
# a tool that cannot read the router's database follows.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*
export LAYOUT_DONT_USE

# $(call layout_stage,SCRIPT,OUTPUT,INPUT)
define layout_stage
$(STAMPS)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) flow/$(1).tcl flow/load.tcl flow/timing_setup.tcl $(FUNC_SDC),$(LAYOUT_DONT_USE))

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
	$(call stamp,$(BUILD)/placed.odb flow/report.tcl flow/load.tcl flow/timing_setup.tcl $(FUNC_SDC),$(SLVT_LIMIT))

$(REPORTS)/placed_summary.txt: $(STAMPS)/report.sha
	STAGE_INPUT=$(BUILD)/placed.odb REPORTS=$(REPORTS) SLVT_LIMIT=$(SLVT_LIMIT) \
	  $(TIMED) $(LOGS)/report.time $(PLACE_ROUTE) -log $(LOGS)/report.log flow/report.tcl > /dev/null \
	  || { tail -30 $(LOGS)/report.log; exit 1; }
	@test -s $(LOGS)/report.log
	@if grep -E '$(PLACE_ROUTE_FAULTS)' $(LOGS)/report.log; then \
	  echo "the constraints name objects or clocks that the design lacks"; rm -f $@; exit 1; fi

# PICTURE
picture: $(REPORTS)/placed.png

$(REPORTS)/placed.png: $(BUILD)/placed.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/placed.def PICTURE_PNG=$@ $(VIEWER) flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }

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

# WALL TIMES
times:
	@for step in synth floorplan pdn scan_swap global_place scan_stitch place report equivalence; do \
	  [ -f $(LOGS)/$$step.time ] && printf '%-14s %8s s\n' $$step "$$(tail -1 $(LOGS)/$$step.time)"; done; true

clean:
	rm -rf $(BUILD)

FORCE:
