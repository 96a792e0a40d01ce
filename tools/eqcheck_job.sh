#!/usr/bin/env bash
set -euo pipefail

usage="usage: eqcheck_job.sh WORK_DIR NETLIST STAGES_DIR [GOLDEN_NETLIST]"
work="${1:?$usage}"
netlist="${2:?$usage}"
stages="${3:?$usage}"
golden="${4:-}"
budget="${EQCHECK_BUDGET_S:-1800}"

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it
# runs in the real folder and reads its inputs from in/.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

libs=()
lib_list=""
for lib in $LIB_FILES_SS $MACRO_LIB_FILES; do
  libs+=(--lib "$(realpath "$lib")")
  lib_list+="'$(realpath "$lib")', "
done

# REFERENCE
# The RTL ties scan_out low and the netlist drives it from the chains, so it leaves both.
gatesyn ref --top cbuf "${libs[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  exit 1
}

# CANDIDATE
# Without its scan_out port, which the RTL ties low and the chains drive.
strip_scan_out() {
  awk '
  /^module cbuf[ (]/ { header = 1; text = "" }
  header {
    text = text $0 "\n"
    if ($0 ~ /\);/) {
      gsub(/[ \t\n]*scan_out[ \t\n]*,/, "", text)
      gsub(/,[ \t\n]*scan_out[ \t\n]*\)/, ")", text)
      printf "%s", text
      header = 0
    }
    next
  }
  /^[ \t]*output[ \t]+\[15:0\][ \t]+scan_out;/ { sub(/output/, "wire") }
  { print }
' "$1"
}
strip_scan_out "$netlist" > "$work/in/net.v"
if grep -qE '^[[:space:]]*output.*scan_out' "$work/in/net.v"; then
  echo "eqcheck_job: scan_out is still a port of the candidate" >&2
  exit 1
fi
cp -r "$(realpath "$stages")" "$work/in/stages"

# A golden netlist takes the place of the RTL's reference, with the reference's boxes of the
# macros. The stages of another synthesis would mislead the search, so it gets none.
golden_input="in/ref.v"
cells="coarse_cells: true"
hints="hints: ['in/stages']"
if [ -n "$golden" ]; then
  strip_scan_out "$golden" > "$work/in/golden.v"
  golden_input="in/golden.v"
  cells=""
  hints=""
fi

# JOB
# Two clocks need control_rule off, which leaves glitches and crossings unchecked.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['$golden_input', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cbuf'
verilog_design2_top: 'cbuf'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
$cells
clock: ['core_clk', 'noc_clk']
control_rule: off
constants: {scan_en: 0}
$hints
threads: ${THREADS:-4}
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "eqcheck: equivalent" ;;
  1) echo "eqcheck: not equivalent, see $work/run.log" >&2 ;;
  *) echo "eqcheck: no answer (exit $status), see $work/run.log" >&2 ;;
esac
exit $status
