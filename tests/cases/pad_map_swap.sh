#!/bin/sh
# ==============================================================================
# pad_map_swap.sh : damaged pad map, two output pads' ports swapped
# ==============================================================================

# tests/cases/pad_map_swap.sh IN.tsv OUT.tsv
# Writes IN with the ports of out_data[0] and out_data[1] exchanged, as a pad
# ring whose bond-out changed would show.

awk -F '\t' 'BEGIN { OFS = "\t" }
  $5 == "out_data[0]" { $5 = "out_data[1]"; swapped++; print; next }
  $5 == "out_data[1]" { $5 = "out_data[0]"; swapped++; print; next }
  { print }
  END { if (swapped != 2) { print "pad_map_swap: ports not found" > "/dev/stderr"; exit 1 } }' "$1" > "$2"
