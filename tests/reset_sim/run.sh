#!/usr/bin/env bash
# ==============================================================================
# run.sh : four-state reset simulation of the chip netlist
# ==============================================================================

# Usage: run.sh NETLIST [DAMAGE]
# DAMAGE names a script that edits the run-time copy of the netlist
# (python3 DAMAGE IN OUT). RESET_SIM_WORK names the work folder, which must lie
# outside the repository (default: a new folder under /tmp). RESET_SIM_TIMEOUT
# bounds compilation and simulation, each, in seconds (default 1800).

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
netlist=${1:-}
damage=${2:-}
limit=${RESET_SIM_TIMEOUT:-1800}

fail() {
  echo "FAIL  setup              $*"
  exit 2
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "$netlist does not exist"
[ -z "$damage" ] || [ -f "$damage" ] || fail "$damage does not exist"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

libs=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell=$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$libs/sg13g2_stdcell/verilog/sg13g2_udp.v
io=$libs/sg13g2_io/verilog/sg13g2_io.v
sram=$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
sram_core=$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
for model in $stdcell $primitives $io $sram $sram_core; do
  [ -f "$model" ] || fail "$model does not exist"
done

work=${RESET_SIM_WORK:-$(mktemp -d /tmp/reset_sim.XXXXXX)}
mkdir -p "$work" || fail "cannot make $work"
echo "INFO  work folder $work"
echo "INFO  netlist $netlist"

# ------------------------------------------------------------------------------
# Run-time cell models
# ------------------------------------------------------------------------------

# The PDK's register models have zero delay from clock to Q. Behind a clock
# tree of zero-delay buffers a register then changes before registers deeper
# in the tree have sampled it, and data races through. The copy gives every
# register and latch output 0.1 ns, far below any clock edge spacing.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$stdcell" > "$work/sg13g2_stdcell.v"
delayed=$(grep -cE '^\s*buf #\(0\.1\) \((Q|Q_N), ' "$work/sg13g2_stdcell.v")
[ "$delayed" -ge 20 ] || fail "only $delayed register outputs delayed in the run-time cell models"
echo "INFO  run-time cell models: $delayed register and latch outputs given 0.1 ns"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

cp "$netlist" "$work/netlist.v" || fail "cannot copy $netlist"
if [ -n "$damage" ]; then
  python3 "$damage" "$netlist" "$work/netlist.v" || fail "$damage did not apply"
fi

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

# Timing checks and path delays are left out (no -gspecify). The SRAM is
# taken in its functional view, whose array and read register start unknown.
start=$(date +%s)
if ! timeout "$limit" iverilog -g2012 -DFUNCTIONAL -s reset_tb -o "$work/reset_tb.vvp" \
       "$here/reset_tb.sv" "$work/netlist.v" "$work/sg13g2_stdcell.v" "$primitives" \
       "$io" "$sram" "$sram_core" > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  fail "iverilog failed, see $work/compile.log"
fi
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | grep -iE "error|warning" | head -20

timeout "$limit" vvp -n "$work/reset_tb.vvp" > "$work/sim.log" 2>&1
status=$?
rm -f "$work/reset_tb.vvp"
grep -E "^(PASS|FAIL|INFO)" "$work/sim.log"
echo "INFO  compile and run took $(( $(date +%s) - start )) s"

if [ $status -eq 124 ]; then
  fail "simulation timed out after $limit s"
fi
if ! grep -qE "^RESULT [0-9]+ failed" "$work/sim.log"; then
  tail -20 "$work/sim.log"
  fail "simulation ended without a result, see $work/sim.log"
fi
if [ $status -ne 0 ] || grep -q "^FAIL" "$work/sim.log"; then
  exit 1
fi
exit 0
