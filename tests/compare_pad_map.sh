#!/bin/sh
# ==============================================================================
# compare_pad_map.sh : two pad maps from flow/pad_map.tcl must be equal
# ==============================================================================

# tests/compare_pad_map.sh BASE.tsv CHANGED.tsv
# Passes when both tables hold the same die size and pad rows, line for line:
# edge, order, instance, cell, port, direction and place of every pad.

base=$1
changed=$2
for file in "$base" "$changed"; do
  if [ ! -s "$file" ] || [ "$(grep -vc -e '^#' -e '^edge' "$file")" -lt 1 ]; then
    echo "FAIL  pad map: no pad rows in $file"; exit 1
  fi
done

# The die line is compared, every other comment left out, so that the
# generated-by line of doc/pad_map.tsv does not count.
work=$(mktemp -d) || exit 1
trap 'rm -rf "$work"' EXIT
sed -e '/^# die /b' -e '/^#/d' "$base" > "$work/base" || exit 1
sed -e '/^# die /b' -e '/^#/d' "$changed" > "$work/changed" || exit 1

if cmp -s "$work/base" "$work/changed"; then
  echo "PASS  pad map: $(grep -vc -e '^#' -e '^edge' "$changed") pad rows equal to $base"
else
  diff "$work/base" "$work/changed" | head -20
  echo "FAIL  pad map differs from $base"; exit 1
fi
