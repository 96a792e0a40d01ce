#!/usr/bin/env bash
set -euo pipefail

# The layout of an ECO descends from the release's synthesis, not from the resynthesized RTL
# whose stages guide the search, so the proof goes in two steps: the resynthesized netlist
# against the RTL with its own stages, then the ECO's netlist against that netlist.
usage="usage: eqcheck_eco_job.sh WORK_DIR NETLIST STAGES_DIR"
work="${1:?$usage}"
netlist="${2:?$usage}"
stages="${3:?$usage}"
tools=$(dirname "$0")
synthesized="$(dirname "$stages")/cbuf_synth.v"

mkdir -p "$work"
echo "eqcheck_eco_job: $synthesized against the RTL"
"$tools/eqcheck_job.sh" "$work/synthesized" "$synthesized" "$stages"
echo "eqcheck_eco_job: $netlist against $synthesized"
"$tools/eqcheck_job.sh" "$work/netlist" "$netlist" "$stages" "$synthesized"
