#!/bin/bash
# Builds and runs the clock switch bench. Optional argument: a netlist of sbd_clock_switch
# to use instead of the RTL.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${SWITCH_BUILD:-$root/build/switch}
seed=${SEED:-1}
mkdir -p "$out/cells"

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
  echo "FLOW_HOME with the ASAP7 cell models is required"
  echo "0 passed, 1 failed"
  exit 1
fi

# kit cell models, renamed to the SLVT cell names used in the design
models=()
for file in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" > "$out/cells/$(basename "$file")"
  models+=(-v "$out/cells/$(basename "$file")")
done

if [ $# -ge 1 ]; then
  design=("$1")
else
  design=("$root/rtl/sbd_clock_switch.sv" "$root/rtl/sbd_sync.sv")
fi

if ! verilator --binary --timing -j 2 --timescale 1ps/1ps --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module tb_clock_switch -Mdir "$out/obj" \
    "$here/tb_clock_switch.sv" "${design[@]}" "${models[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$out/obj/Vtb_clock_switch" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$out/run.log" 2>&1
grep -v '^- ' "$out/run.log"
last=$(grep -v '^- ' "$out/run.log" | tail -1)
if [[ "$last" =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
  exit 0
fi
[[ "$last" =~ ^[0-9]+\ passed,\ [0-9]+\ failed$ ]] || echo "0 passed, 1 failed"
exit 1
