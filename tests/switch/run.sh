#!/bin/bash
# Builds and runs the clock switch bench. Optional argument: a netlist of sbd_clock_switch
# to use instead of the RTL, or --top with a flat netlist or database of mondulkiri_sbd.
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

top=""
if [ "${1:-}" = "--top" ]; then
  top=${2:-}
  shift 2
fi

# flat top in Icarus
# The flat netlist keeps no switch module, so a stand-in sbd_clock_switch holds the whole top and reaches the
# switch through the top-level nets on its ports. The kit's flop models are UDP tables that Verilator can't read.
if [ -n "$top" ]; then
  rm -rf "$out/top"
  mkdir -p "$out/top/cells"
  result() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
  }
  [ -f "$top" ] || result "no $top"
  command -v iverilog >/dev/null || result "iverilog not found"
  if [[ "$top" == *.odb ]]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$top" "$out/top/layout.v" > "$out/top/netlist.tcl"
    openroad -exit -no_init -no_splash "$out/top/netlist.tcl" > "$out/top/netlist.log" 2>&1 || result "netlist from $top"
  else
    cp "$top" "$out/top/layout.v"
  fi
  for net in rate_applied sample_clock_raw select_applied switch_done; do
    grep -q "^ *wire $net;" "$out/top/layout.v" || result "no net $net in the netlist"
  done
  inputs=$(sed -n '/^module mondulkiri_sbd/,/);/d; /^ *input/s/.* \([a-z_0-9]*\);/\1/p' "$out/top/layout.v")
  {
    echo "module sbd_clock_switch (input afe_a, afe_b, core_clk, select_request, output clk_out, select_applied, switch_done);"
    echo "  mondulkiri_sbd u_top ("
    for port in $inputs; do
      case $port in
        afe_a|afe_b|core_clk) echo "    .$port($port),";;
        *) echo "    .$port('0),";;
      esac
    done | sed '$ s/,$//'
    echo "  );"
    # the register file's rate bit is forced so that the bench drives the switch's request
    echo "  initial force u_top.rate_applied = select_request;"
    echo "  assign clk_out = u_top.sample_clock_raw;"
    echo "  assign select_applied = u_top.select_applied;"
    echo "  assign switch_done = u_top.switch_done;"
    echo "endmodule"
  } > "$out/top/switch_in_top.v"

  python3 "$root/scripts/kit_cell_models.py" "$out/top/cells" || result "cell models"
  iverilog -g2012 -o "$out/top/switch.vvp" -s tb_clock_switch "$here/tb_clock_switch.sv" "$out/top/switch_in_top.v" \
    "$out/top/layout.v" "$root"/tb/macros/*.sv "$out"/top/cells/*.v > "$out/top/build.log" 2>&1 \
    || { grep -v sorry "$out/top/build.log" | head -20; result "build"; }
  vvp -n "$out/top/switch.vvp" 2>&1 | grep -v '\$finish called' > "$out/run.log"
else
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
fi

grep -v '^- ' "$out/run.log"
last=$(grep -v '^- ' "$out/run.log" | tail -1)
if [[ "$last" =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
  exit 0
fi
[[ "$last" =~ ^[0-9]+\ passed,\ [0-9]+\ failed$ ]] || echo "0 passed, 1 failed"
exit 1
