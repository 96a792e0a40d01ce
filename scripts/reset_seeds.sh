#!/usr/bin/env bash
set -euo pipefail

jobs=3
out=
period=
jitter=
plain=
seeds=
while [ $# -gt 0 ]; do
  case $1 in
    --jobs) jobs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --jitter) jitter=$2; shift 2 ;;
    --plain) plain=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done
cases="$*"
if [ -z "$out" ] || [ -z "$period" ] || [ ! -x "$jitter" ] || [ ! -x "$plain" ] || [ -z "$seeds" ] || [ -z "$cases" ]; then
  echo "usage: reset_seeds.sh --out DIR --period NS --jitter BENCH --plain BENCH --seeds 'N ...' [--jobs N] CASE..." >&2
  exit 2
fi
rm -rf "$out"
mkdir -p "$out"

# RUNS
# Each run may take at most ten minutes, and the error limit keeps it going past the check's errors.
run_one() {
  local case=$1 seed=$2 bench=$3 period=$4 out=$5
  local name=${case}_seed$seed
  local options=(+jitter_seed=$seed)
  if [ "$seed" = plain ]; then
    name=${case}_plain
    options=()
  fi
  local status=0
  timeout 600 "$bench" +test="$case" "${options[@]}" +period_ns="$period" +verilator+error+limit+100000 \
    > "$out/$name.log" 2>&1 || status=$?
  echo "$status" > "$out/$name.status"
}
export -f run_one

start=$(date +%s)
{
  for case in $cases; do
    for seed in $seeds; do
      echo "$case $seed $jitter $period $out"
    done
    echo "$case plain $plain $period $out"
  done
} | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one
elapsed=$(( $(date +%s) - start ))

# VERDICTS
# A run passes when it ends in BENCH PASS with exit status 0, both FIFOs report a clean check
# and each of the 18 memories a clean clock check. The clock check's own lines come after
# the verdict, so they are left out of the run's tail.
MEMORIES=18

run_tail() {
  grep -v -e '^macro clock check ' -e '^macro selects ' "$1" | tail -n 12
}

verdict() {
  local log=$1 status=$2
  local clean clocks
  if ! run_tail "$log" | grep -qx -e 'BENCH PASS' -e 'BENCH FAIL'; then
    echo "no verdict"
    return
  fi
  clean=$(grep -c '^reset handshake check .*, 0 early, 0 faults$' "$log" || true)
  clocks=$(grep -cE '^macro clock check [^ ]+: [1-9][0-9]* cycles, [0-9]+ selects, [0-9]+ edges, 0 faults$' "$log" || true)
  if run_tail "$log" | grep -qx 'BENCH PASS' && [ "$status" = 0 ] && [ "$clean" = 2 ] \
    && [ "$clocks" = $MEMORIES ] && ! grep -q 'hold fell at' "$log"; then
    echo "pass"
  else
    echo "fail"
  fi
}

failed=0
summary=()
for case in $cases; do
  passed=0
  misses=()
  for seed in $seeds plain; do
    if [ "$seed" = plain ]; then name=${case}_plain; else name=${case}_seed$seed; fi
    log=$out/$name.log
    status=$(cat "$out/$name.status" 2> /dev/null || echo missing)
    result=$(verdict "$log" "$status")
    early=$(grep -c 'hold fell at' "$log" || true)
    bench=$(run_tail "$log" | grep -x -e 'BENCH PASS' -e 'BENCH FAIL' || echo '-')
    printf '%-22s %-10s exit %-7s %-10s %3d early hold ends\n' "$name" "$result" "$status" "$bench" "$early"
    if [ "$result" = pass ]; then
      passed=$((passed + 1))
    else
      failed=1
      if [ "$result" = fail ]; then
        misses+=("$seed ($early early)")
      else
        misses+=("$seed ($result)")
      fi
    fi
  done
  runs=$(( $(echo $seeds | wc -w) + 1 ))
  if [ ${#misses[@]} = 0 ]; then
    summary+=("$case: $passed of $runs runs pass")
  else
    summary+=("$case: $passed of $runs runs pass, misses with seed $(printf '%s, ' "${misses[@]}" | sed 's/, $//')")
  fi
done

echo
echo "$(echo $cases | wc -w) cases, seeds $(echo $seeds | wc -w) and plain, $jobs at a time: $elapsed s"
printf '%s\n' "${summary[@]}"
exit $failed
