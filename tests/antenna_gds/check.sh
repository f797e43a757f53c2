#!/usr/bin/env bash
# ==============================================================================
# check.sh : strict antenna deck on a chip GDS
# ==============================================================================

# Usage: check.sh GDS TOPCELL OUT_DIR [ODB]
#
# Sign-off's antenna check reads the routed database, where each macro is
# its abstract. The kit's deck reads the GDS but gives a net the diode limit
# (20,000) as soon as any diffusion lies on the finished net. The copy of
# the deck written here counts a layer's area toward a gate unless a driver
# or diode of more than 0.16 um2 is joined to the gate by that layer and the
# ones below, and holds every gate to the limit without a diode.

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "FAIL  setup            usage: check.sh GDS TOPCELL OUT_DIR [ODB]"
  exit 1
fi
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
odb=${4:+$(realpath -m "$4")}
threads=${THREADS:-8}
here=$(cd "$(dirname "$0")" && pwd)
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "FAIL  setup            $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"
[ -f "$gds" ] || fail "no GDS $gds"
[ -z "$odb" ] || [ -f "$odb" ] || fail "no database $odb"
for tool in klayout openroad; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/antenna.log"

# The strict copy of the deck. Each edit must take, or the copy would be the
# kit's deck under another name.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
grep -q "area(d) > 0.16 ? 1 : 0" "$out/strict.drc" && fail "the diode flag is still in the strict deck"
[ "$(grep -c '"d" => diode, var =>' "$out/strict.drc")" = 1 ] || fail "the layer ratios do not read the diffusion"
[ "$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc")" = 1 ] || fail "the layer ratios do not drop joined layers"
[ "$(grep -c "^script_dir = '$decks'" "$out/strict.drc")" = 1 ] || fail "the deck's rule values are not found"

start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
     -rd threads="$threads" > "$out/antenna.log" 2>&1; then
  tail -5 "$out/antenna.log"
  fail "the strict deck stopped (log $out/antenna.log)"
fi
grep -qi "error" "$out/antenna.log" && { grep -i "error" "$out/antenna.log" | head -5; fail "the strict deck logged errors"; }
echo "INFO  deck             strict copy of the kit's antenna deck on $gds ($top), $threads threads, $(( $(date +%s) - start )) s"

REPORT="$out/antenna.lyrdb" ODB="$odb" openroad -python -exit -no_splash "$here/report.py" 2>&1 \
  | grep -v "ORD-0039" | tee "$out/antenna_report.txt"
exit "${PIPESTATUS[0]}"
