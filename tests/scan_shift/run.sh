#!/usr/bin/env bash
# ==============================================================================
# run.sh : scan shift simulation of a gate-level netlist
# ==============================================================================

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAIN_REPORT OUT_DIR" >&2
  exit 2
fi
netlist=$1
report=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL  $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -s "$netlist" ] || fail "netlist $netlist is missing"
[ -s "$report" ] || fail "chain report $report is missing"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $pads \
             $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -s "$model" ] || fail "model $model is missing"
done

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

# Rows of the chain table: chain, scan in, scan out, flops, lockups, cycles
plusargs=()
rows=0
while read -r chain scan_in scan_out flops lockups cycles rest; do
  [[ $scan_in =~ ^fe_data\[([0-9]+)\]$ ]] || fail "unparsed scan input in: $chain $scan_in"
  lane_in=${BASH_REMATCH[1]}
  [[ $scan_out =~ ^out_data\[([0-9]+)\]$ ]] || fail "unparsed scan output in: $chain $scan_out"
  lane_out=${BASH_REMATCH[1]}
  [[ $cycles =~ ^[0-9]+$ ]] || fail "unparsed cycle count in: $chain $cycles"
  plusargs+=("+in$chain=$lane_in" "+out$chain=$lane_out" "+cycles$chain=$cycles")
  rows=$((rows + 1))
done < <(grep -E '^[0-9]+ +fe_data' "$report")
[ $rows -eq 4 ] || fail "chain report $report has $rows chain rows, not 4"

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

# The kit's flop and latch models switch Q with no delay. Behind a tree of
# zero-delay clock buffers a flop then samples its neighbour's new value in
# the same time step and a bit is lost. A run-time copy of the models gives
# every flop and latch Q 100 ps, far below the shift period.
mkdir -p "$out"
sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
  $cells/sg13g2_stdcell.v > "$out/sg13g2_stdcell_qdelay.v"
changed=$(grep -c 'buf #(0.1) (Q, int_fwire_IQ);' "$out/sg13g2_stdcell_qdelay.v" || true)
[ "$changed" -ge 10 ] || fail "Q delay found no flop models to change ($changed)"

# ------------------------------------------------------------------------------
# SPI frame flops
# ------------------------------------------------------------------------------

# Scan flops on the SPI frame clear (shift_in, bit_count, shift_out, miso).
# The bench watches their clear and output pins by name.
grep -oE '^ *sg13g2_sdf[a-z0-9_]+ +\\u_core\.u_spi_regs\.((shift_in|bit_count|shift_out)\[[0-9]+\]|miso)\$[^ ]* ' "$netlist" \
  | awk '{print $2}' > "$out/spi_flops.txt" || true
spi_flops=$(wc -l < "$out/spi_flops.txt")
[ "$spi_flops" -gt 0 ] || fail "no SPI frame scan flops (shift_in, bit_count, shift_out, miso) in $netlist"

index=0
while read -r name; do
  echo "assign spi_reset_n[$index] = dut.$name .RESET_B;"
  echo "assign spi_q[$index] = dut.$name .Q;"
  echo "initial spi_name[$index] = \"${name#\\}\";"
  index=$((index + 1))
done < "$out/spi_flops.txt" > "$out/spi_flops.svh"

# ------------------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------------------

# Spare scan flops stay outside the chains, with clock, data, scan and reset
# pins on their group's tie cells. A spare flop that an ECO takes into use
# would show here with a pin on another net.
awk '/^ *sg13g2_sdf[a-z0-9_]+ +spare_[0-9]+_sdff[0-9]+ / {name = $2; text = ""}
     name != "" {text = text $0}
     name != "" && /\);/ {print name, text; name = ""}' "$netlist" > "$out/spare_flops.txt"
spares=$(wc -l < "$out/spare_flops.txt")
[ "$spares" -gt 0 ] || fail "no spare flops (spare_NN_sdffN) in $netlist"
untied=$(grep -oE '^[^ ]+|\.(CLK|D|SCD|SCE|RESET_B)\([^)]*\)' "$out/spare_flops.txt" \
  | awk '/^spare_/ {name = $0; next} !/\(spare_[0-9]+_tie[0-9]+(_net)?\)/ {print name, $0}')
if [ -n "$untied" ]; then
  echo "$untied"
  fail "spare flops with pins off their tie cells"
fi
echo "PASS  spare flops: $spares outside the chains, every clock, data, scan and reset pin tied" \
  "($(awk '{print $1}' "$out/spare_flops.txt" | head -3 | tr '\n' ' ')...)"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL -DSPI_FLOPS=$spi_flops -I "$out" \
  -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "$here/scan_shift_tb.sv" "$here/bondpad.v" "$netlist" \
  "$out/sg13g2_stdcell_qdelay.v" $cells/sg13g2_udp.v $pads \
  $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "netlist does not compile"; }

status=0
echo "${plusargs[*]}" > "$out/plusargs.txt"
vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" > "$out/simulation.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|ERROR|      chain)|passed,|[Ff]atal' "$out/simulation.log" || true

passes=$(grep -c '^PASS  chain' "$out/simulation.log" || true)
select_passes=$(grep -c '^PASS  spi_cs_n' "$out/simulation.log" || true)
sram_passes=$(grep -c '^PASS  sram' "$out/simulation.log" || true)
if [ $status -ne 0 ] || [ "$passes" -ne 4 ] || [ "$select_passes" -ne 1 ] || \
   [ "$sram_passes" -ne 6 ] || grep -q '^FAIL' "$out/simulation.log"; then
  fail "scan shift ($passes of 4 chains, $select_passes of 1 spi_cs_n, $sram_passes of 6 sram checks passed, simulator status $status, log $out/simulation.log)"
fi
