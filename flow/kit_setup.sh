#!/usr/bin/env bash
set -euo pipefail

platform="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
kit="${1:?usage: kit_setup.sh KIT_DIR}"
withdrawn="fakeram_256x128"

if [ ! -d "$platform" ]; then
  echo "kit_setup: no ASAP7 platform at $platform" >&2
  exit 1
fi

# FRESH COPY
rm -rf "$kit.tmp"
mkdir -p "$kit.tmp"
cp -a "$platform/." "$kit.tmp/"

# WITHDRAWN MACRO
# Every view of the 256x128 macro goes, so that no step can link or place it.
find "$kit.tmp" -name "*${withdrawn}*" -print -delete

left=$(find "$kit.tmp" -name "*${withdrawn}*")
named=$(grep -rlI "$withdrawn" "$kit.tmp" || true)
if [ -n "$left$named" ]; then
  echo "kit_setup: views of $withdrawn are still in the kit:" >&2
  echo "$left" "$named" >&2
  exit 1
fi

# MACROS OF THE DESIGN
for macro in fakeram_256x64 fakeram7_256x32 fakeram7_64x21; do
  for view in "lef/$macro.lef" "lib/NLDM/$macro.lib" "verilog/$macro.v"; do
    if [ ! -s "$kit.tmp/$view" ]; then
      echo "kit_setup: $view is missing from the platform" >&2
      exit 1
    fi
  done
done

rm -rf "$kit"
mv "$kit.tmp" "$kit"
echo "kit_setup: ASAP7 copied to $kit without $withdrawn"
