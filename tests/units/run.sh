#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${UNITS_BUILD:-$root/build/units}
mkdir -p "$out/cells" "$out/cases"
passed=0
failed=0

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
  echo "FLOW_HOME with the ASAP7 cell models is required"
  echo "0 passed, 1 failed"
  exit 1
fi

# the committed vectors must match their generator
if python3 "$here/gen_expected.py" "$out/cases" > /dev/null && diff -r -q "$out/cases" "$root/tests/cases/units" > /dev/null; then
  echo "PASS vectors match gen_expected.py"
  passed=$((passed + 1))
else
  echo "FAIL vectors differ from gen_expected.py"
  failed=$((failed + 1))
fi

# kit cell models, renamed to the SLVT cell names used in the design
models=()
for file in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" > "$out/cells/$(basename "$file")"
  models+=(-v "$out/cells/$(basename "$file")")
done

for width in 2 3 4; do
  obj="$out/width$width"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      -GCORR_WIDTH=$width --top-module sbd_units_tb -Mdir "$obj" \
      "$root/rtl/sbd_clock_gate.sv" "$root/rtl/sbd_correlator.sv" "$root/rtl/sbd_metric.sv" \
      "$here/sbd_units_tb.sv" "${models[@]}" > "$out/build$width.log" 2>&1; then
    tail -20 "$out/build$width.log"
    echo "FAIL width $width (build)"
    failed=$((failed + 1))
    continue
  fi
  (cd "$root" && timeout 600 "$obj/Vsbd_units_tb" +cases="$root/tests/cases/units") > "$out/run$width.log" 2>&1
  grep -v '^- ' "$out/run$width.log" | grep -v '^%' | grep -v '^\[' | grep -v '^Aborting'
  if grep -q "^PASS width $width\$" "$out/run$width.log"; then
    passed=$((passed + 1))
  else
    grep -q "FAIL width $width" "$out/run$width.log" || echo "FAIL width $width (no result)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
