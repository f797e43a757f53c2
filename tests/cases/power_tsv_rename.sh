#!/bin/sh
# ==============================================================================
# power_tsv_rename.sh : sign-off power table with one instance renamed
# ==============================================================================

# tests/cases/power_tsv_rename.sh IN.tsv OUT.tsv
# Writes IN with the first instance renamed, which runs/cell_count.tcl must
# refuse. The first bracketed name is written with escapes (g_row\[3\]), which
# it must still match, so exactly one instance is left unmatched.

awk -F '\t' '
  function escaped(name,    out, i, letter) {
    for (i = 1; i <= length(name); i++) {
      letter = substr(name, i, 1)
      out = out (letter == "[" || letter == "]" ? "\\" : "") letter
    }
    return out
  }
  BEGIN { OFS = "\t" }
  NR == 2 { $1 = $1 "_renamed"; renamed++ }
  NR > 2 && !bracketed && $1 ~ /\[/ { $1 = escaped($1); bracketed++ }
  { print }
  END { if (renamed != 1 || bracketed != 1) { print "power_tsv_rename: table too short" > "/dev/stderr"; exit 1 } }' "$1" > "$2"
