#!/usr/bin/env bash
# usage: tests/scan/run.sh [DATABASE.odb | NETLIST.v]
set -uo pipefail
cd "$(dirname "$0")/../.."

source=${1:-${FLOW_DIR:-build/flow}/3_place.odb}
out=${SCAN_BUILD:-build/scan}
chains=${SCAN_CHAINS:-8}
rm -rf "$out"
mkdir -p "$out/cells"

fail() {
  echo "SCAN FAIL: $1"
  exit 1
}

[ -f "$source" ] || fail "no $source"
command -v iverilog >/dev/null || fail "iverilog not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# netlist
if [[ "$source" == *.odb ]]; then
  command -v openroad >/dev/null || fail "openroad not found"
  printf 'read_db %s\nwrite_verilog %s\n' "$source" "$out/layout.v" > "$out/netlist.tcl"
  openroad -exit -no_init -no_splash "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || fail "netlist from $source"
else
  cp "$source" "$out/layout.v"
fi
netlist=$out/layout.v

# cell models
python3 scripts/kit_cell_models.py "$out/cells" || fail "cell models"

python3 tests/scan/chains.py "$netlist" "$chains" "$out/plusargs.txt" | tee "$out/chains.log"
traced=${PIPESTATUS[0]}

iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.sv "$netlist" tb/macros/*.sv \
  "$out"/cells/*.v 2> "$out/build.log" || { grep -v sorry "$out/build.log" | head -20; fail "build"; }
read -r plusargs < "$out/plusargs.txt"
vvp -n "$out/scan.vvp" $plusargs > "$out/run.log" 2>&1
grep -E "^(PASS|FAIL)" "$out/run.log"
grep -q "^SHIFT PASS" "$out/run.log" || fail "shift"
[ "$traced" -eq 0 ] || fail "chain trace"
echo "SCAN PASS"
