#!/bin/bash
# usage: tests/switch/run.sh [SWITCH_NETLIST.v]
#        tests/switch/run.sh --top rtl|DATABASE.odb|NETLIST.v [--corner zero|slow|fast] [--spef FILE] [--sdf FILE]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
seed=${SEED:-1}

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
  echo "FLOW_HOME with the ASAP7 cell models is required"
  echo "0 passed, 1 failed"
  exit 1
fi

# whole top in Icarus
# The kit's flop models are UDP tables that Verilator can't read, so the top bench runs in Icarus.
if [ "${1:-}" = "--top" ]; then
  source=${2:-}
  shift 2
  corner=zero
  spef=""
  sdf=""
  while [ $# -gt 0 ]; do
    case $1 in
      --corner) corner=${2:-}; shift 2;;
      --spef) spef=${2:-}; shift 2;;
      --sdf) sdf=${2:-}; shift 2;;
      *) echo "SWITCH FAIL: unknown option $1"; exit 1;;
    esac
  done
  out=${SWITCH_BUILD:-$root/build/switch_top}/$corner
  rm -rf "$out"
  mkdir -p "$out"
  result() {
    echo "SWITCH FAIL: $1"
    exit 1
  }
  elapsed() {
    echo "$1: $(( $(date +%s) - $2 )) s" | tee -a "$out/times.txt"
  }
  setting() {
    (cd "$root" && printf 'include flow/config.mk\nall:\n\t@echo $(%s)\n' "$1" | make -s -f - all)
  }
  case $corner in zero|slow|fast) ;; *) result "unknown corner $corner";; esac
  command -v iverilog >/dev/null || result "iverilog not found"
  command -v vvp >/dev/null || result "vvp not found"
  [ "$source" = rtl ] || [ -f "$source" ] || result "no $source"
  [ -z "$spef" ] || [ -f "$spef" ] || result "no $spef"
  [ -z "$sdf" ] || [ -f "$sdf" ] || result "no $sdf"
  if [ "$corner" != zero ] && [ -z "$sdf" ] && [[ "$source" != *.odb ]]; then
    result "delays need a database or an SDF file"
  fi
  [ "$source" = rtl ] || source=$(realpath "$source")
  [ -z "$spef" ] || spef=$(realpath "$spef")
  [ -z "$sdf" ] || sdf=$(realpath "$sdf")

  # cell and memory models
  start=$(date +%s)
  macros=("$root"/tb/macros/*.sv)
  options=()
  if [ "$corner" = zero ]; then
    python3 "$root/scripts/kit_cell_models.py" --zero-start "$out/cells" || result "cell models"
  else
    python3 "$root/scripts/kit_cell_models.py" --timing --zero-start "$out/cells" || result "cell models"
    options=(-gspecify)
  fi

  # netlist, and the delays of the database at the corner
  echo '    $display("zero delay");' > "$out/delays.svh"
  if [ "$source" = rtl ]; then
    design=($(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
    design=("${design[@]/#/$root/}")
    python3 "$here/netlist.py" rtl "$out/probes.svh" || result "probes"
  else
    if [[ "$source" == *.odb ]]; then
      command -v openroad >/dev/null || result "openroad not found"
      printf 'read_db %s\nwrite_verilog %s\n' "$source" "$out/layout.v" > "$out/netlist.tcl"
      openroad -exit -no_init -no_splash "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || result "netlist from $source"
    else
      cp "$source" "$out/layout.v"
    fi
    design=("$out/layout.v")
    if [ "$corner" = zero ]; then
      python3 "$here/netlist.py" "$out/layout.v" "$out/probes.svh" || result "probes"
    else
      if [ -z "$sdf" ]; then
        sdf=$out/raw.sdf
        libs=$(setting "${corner^^}_LIBS") && [ -n "$libs" ] || result "libraries of the $corner corner"
        (cd "$root" && SDF_DB=$source SDF_SPEF=$spef SDF_LIBS=$libs SDF_FILE=$sdf PLATFORM_DIR=$(setting PLATFORM_DIR) \
          CLOCK_WIRE_LAYER=$(setting CLOCK_WIRE_LAYER) openroad -exit -no_init -no_splash -threads 1 \
          "$here/write_sdf.tcl") > "$out/sdf.log" 2>&1 || { tail -5 "$out/sdf.log"; result "SDF from $source"; }
        grep "^parasitics" "$out/sdf.log"
      fi
      python3 "$here/netlist.py" "$out/layout.v" "$out/probes.svh" --delays "$corner" "$sdf" "$out/sdf" \
        "$out/delays.svh" "$out/macros" "$out"/cells/*.v "${macros[@]}" || result "delays for Icarus"
      macros=("$out"/macros/*.sv)
    fi
  fi
  elapsed "netlist and delays" "$start"

  start=$(date +%s)
  iverilog -g2012 "${options[@]}" -I "$out" -o "$out/switch.vvp" -s tb_switch_top "$here/tb_switch_top.sv" \
    "${design[@]}" "${macros[@]}" "$out"/cells/*.v > "$out/build.log" 2>&1 \
    || { grep -v sorry "$out/build.log" | head -20; result "build"; }
  elapsed "build" "$start"

  # A time-out is a failure like any other.
  start=$(date +%s)
  plusargs=(+seed="$seed" +switches="${SWITCHES:-200}" +record="$out/record.txt")
  # vvp does not stop on the first signal, hence the kill after it
  timeout -k 30 "${SWITCH_TIMEOUT:-7200}" vvp -n "$out/switch.vvp" "${plusargs[@]}" +heartbeat > "$out/run.log" 2>&1
  status=$?
  elapsed "simulation" "$start"
  grep -m 5 "^FAIL" "$out/run.log"
  failures=$(grep -c "^FAIL" "$out/run.log")
  [ "$failures" -le 5 ] || echo "... $failures failures in $out/run.log"
  grep -v '\$finish called' "$out/run.log" | grep -v "^at [0-9]* us:\|^FAIL" | tail -n 20
  [ $status -ne 124 ] && [ $status -ne 137 ] || result "time-out after ${SWITCH_TIMEOUT:-7200} s"
  [ $status -eq 0 ] || result "simulator exit status $status"
  model_status=0
  # The RTL has no cell models to start at 0, so the solver's estimate, which has no reset, stays unknown.
  checks=()
  [ "$source" != rtl ] || checks=(--unknown-estimate)
  python3 "$here/check_model.py" "${checks[@]}" "$out/record.txt" || model_status=1
  grep -q "^SWITCH PASS" "$out/run.log" || result "bench"
  [ $model_status -eq 0 ] || result "results against the reference model"
  echo "SWITCH PASS"
  exit 0
fi

# switch alone in Verilator
out=${SWITCH_BUILD:-$root/build/switch}
mkdir -p "$out/cells"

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
