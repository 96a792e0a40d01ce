# SYNTHESIS
SYNTHESIZE = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Synthesis only warns where an SDC line fails, so its log is searched for that message.
SYNTH_FAULTS = \[SDC-002\]

# LAYOUT
PLACE_ROUTE = laypnr -exit -no_splash -threads $(THREADS)

# LAYOUT HOOKS
# The router's own commands and options, each in a hook that the layout scripts source at a
# named point (tools/README.rst lists them). Without FLOW_HOOKS the scripts run on
# OpenROAD's commands alone.
FLOW_HOOKS = tools/hooks
export FLOW_HOOKS

# EQUIVALENCE
EQUIVALENCE_JOB = tools/eqcheck_job.sh
ECO_EQUIVALENCE_JOB = tools/eqcheck_eco_job.sh

# SIMULATION
# The Makefile puts the top module after FOUR_STATE_SIM and the sources after that.
BENCH_BUILD = verilator --binary --timing -Wno-fatal -j $(THREADS)
FOUR_STATE_SIM = poppy sim --threads 1 --top
BENCH_VERSIONS = $(shell verilator --version 2>&1; poppy --version 2>&1)

# Messages of the router that a report treats as a fault: an SDC object or clock that is
# not found, an exception left with nothing to act on, and a port delay without a clock.
PLACE_ROUTE_FAULTS = \[WARNING STA-(0138|0349|036[0-9]|047[0-9]|9736|3442)\]

TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr -version 2>&1; eqcheck --version 2>&1)
