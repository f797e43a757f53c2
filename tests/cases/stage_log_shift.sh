#!/usr/bin/env bash
# ==============================================================================
# stage_log_shift.sh : stage log with func hold after the route 50 ps higher
# ==============================================================================

# Usage: stage_log_shift.sh IN OUT
set -euo pipefail
awk '/FLW-0970\] after eco +func_fast / {
       match($0, /hold +-?[0-9.]+ ns/)
       split(substr($0, RSTART, RLENGTH), part, " +")
       $0 = substr($0, 1, RSTART - 1) sprintf("hold %8.3f ns", part[2] + 0.050) substr($0, RSTART + RLENGTH)
       changed++
     }
     { print }
     END { if (changed != 1) exit 1 }' "$1" > "$2"
