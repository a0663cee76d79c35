#!/usr/bin/env bash
# four-state reset check in Icarus: no control output of mondulkiri_sbd is unknown after reset
# usage: tests/xcheck/run.sh [--patch FILE] [NETLIST.v]
set -euo pipefail
cd "$(dirname "$0")/../.."

patch_file=""
if [ "${1:-}" = "--patch" ]; then
  patch_file=$2
  shift 2
fi
netlist=${1:-}
out=${XCHECK_BUILD:-build/xcheck}
rm -rf "$out"
mkdir -p "$out/cells" "$out/rtl"

command -v iverilog >/dev/null || { echo "XCHECK FAIL: iverilog not found"; exit 1; }
python3 scripts/kit_cell_models.py "$out/cells"

if [ -n "$netlist" ]; then
  sources="$netlist"
else
  cp rtl/*.sv "$out/rtl/"
  if [ -n "$patch_file" ]; then
    patch -s -d "$out" -p1 < "$patch_file"
  fi
  sources=$(python3 -c "import json; print(' '.join('$out/' + f for f in json.load(open('design.json'))['files']))")
fi

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.sv $sources tb/macros/*.sv "$out"/cells/*.v 2> "$out/build.log" \
  || { grep -v sorry "$out/build.log" | head -20; echo "XCHECK FAIL: build"; exit 1; }
vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
