#!/usr/bin/env bash
# ==============================================================================
# run.sh : workload run of the chip testbench at a given core period
# ==============================================================================

# Usage: run.sh PERIOD_NS MAX_EVENT_CYCLES MAX_LATENCY_CYCLES
# Builds the RTL testbench with Verilator and runs +test=workload at the
# period given. BENCH_GRADE_WORK names the work folder (default: a new folder
# under /tmp), BENCH_GRADE_TIMEOUT bounds the build and the run, each, in
# seconds (default 1200).

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
period=${1:-}
max_event=${2:-}
max_latency=${3:-}
limit=${BENCH_GRADE_TIMEOUT:-1200}

fail() {
  echo "FAIL  setup                    $*"
  exit 2
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

[ -n "$period" ] && [ -n "$max_event" ] && [ -n "$max_latency" ] || \
  fail "usage: run.sh PERIOD_NS MAX_EVENT_CYCLES MAX_LATENCY_CYCLES"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in verilator make timeout python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
sram_core=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
[ -f "$sram_core" ] || fail "$sram_core does not exist"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))") || \
  fail "no RTL list in design.json"
bench="model/nufenen_model.sv tb/nufenen_tb_pkg.sv tb/nufenen_tb.sv"

work=${BENCH_GRADE_WORK:-$(mktemp -d /tmp/bench_grade.XXXXXX)}
mkdir -p "$work" || fail "cannot make $work"
echo "INFO  work folder $work"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

cd "$root"
if ! timeout "$limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$work/obj" --top-module nufenen_tb \
       -o bench "$sram_core" tb/sram_fault_model.sv tests/bench_grade/cells.sv $rtl $bench \
       > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  fail "the bench did not build (log $work/build.log)"
fi

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

log=$work/workload.log
timeout "$limit" "$work/obj/bench" +test=workload +period_ns=$period > "$log" 2>&1
status=$?
echo "INFO  run +test=workload +period_ns=$period, exit $status, log $log"

figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name {print $3}' "$log" | tail -1
}
event=$(figure event_cycles)
latency=$(figure trigger_latency_cycles)
period_line=$(grep -m1 "core period" "$log")

failed=0
# Verilator's own closing lines start with a dash.
last=$(grep -v '^- ' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
  echo "FAIL  bench                    the run did not end with BENCH PASS"
  failed=1
else
  echo "PASS  bench                    $period_line"
fi
for item in "event_cycles $event $max_event" "trigger_latency_cycles $latency $max_latency"; do
  set -- $item
  if [ -z "${2:-}" ] || [ -z "${3:-}" ]; then
    printf "FAIL  %-24s no figure in the log\n" "$1"
    failed=1
  elif [ "$2" -gt "$3" ]; then
    printf "FAIL  %-24s %s cycles, over %s\n" "$1" "$2" "$3"
    failed=1
  else
    printf "PASS  %-24s %s cycles, at most %s\n" "$1" "$2" "$3"
  fi
done
exit $failed
