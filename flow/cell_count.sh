#!/usr/bin/env bash
set -euo pipefail

netlist="${1:?usage: cell_count.sh NETLIST SLVT_LIMIT}"
limit="${2:?usage: cell_count.sh NETLIST SLVT_LIMIT}"

awk -v limit="$limit" '
  $1 ~ /_ASAP7_75t_(L|SL|R)$/ { cells++; if ($1 ~ /_SL$/) slvt++; if ($1 ~ /^(DFF|SDF)/) flops++ }
  $1 ~ /^fakeram/ { macros++ }
  END {
    if (cells == 0) { print "cell_count: no kit cells in the netlist" > "/dev/stderr"; exit 1 }
    share = 100.0 * slvt / cells
    printf "cells %d\nflip_flops %d\nmacros %d\nslvt_cells %d\nslvt_share_pct %.1f\n", cells, flops, macros, slvt, share
    if (share > limit) { printf "cell_count: SLVT share %.1f%% is over %d%%\n", share, limit > "/dev/stderr"; exit 1 }
  }' "$netlist"
