#!/bin/sh
# ==============================================================================
# compare_pad_map.sh : two pad maps from flow/pad_map.tcl must be equal
# ==============================================================================

# tests/compare_pad_map.sh BASE.tsv CHANGED.tsv
# Passes when both tables hold the same pad rows, line for line: edge, order,
# instance, cell, port, direction and place of every pad.

base=$1
changed=$2
for file in "$base" "$changed"; do
  if [ ! -s "$file" ] || [ "$(grep -vc -e '^#' -e '^edge' "$file")" -lt 1 ]; then
    echo "FAIL  pad map: no pad rows in $file"; exit 1
  fi
done
if cmp -s "$base" "$changed"; then
  echo "PASS  pad map: $(grep -vc -e '^#' -e '^edge' "$changed") pad rows equal to release 1.1's"
else
  diff "$base" "$changed" | head -20
  echo "FAIL  pad map differs from release 1.1's"; exit 1
fi
