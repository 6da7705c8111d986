#!/bin/bash
# Scan shift simulation of a layout netlist

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?usage: scan_shift.sh LEVEL --netlist FILE --report FILE ...}
shift
netlist=
report=
channel_netlist=
channel_report=
work=$root/build/scan_shift/$level
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2 ;;
    --report) report=$2 ;;
    --channel-netlist) channel_netlist=$2 ;;
    --channel-report) channel_report=$2 ;;
    --work) work=$2 ;;
    *) echo "scan shift: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done

# Icarus is four-state but too slow for the whole engine
simulator=${SCAN_SIMULATOR:-verilator}
threads=${THREADS:-4}
python=${PYTHON:-python3}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
start=$(date +%s)

# Report elapsed time with each step
step() {
  echo "scan shift: $1 ($(( $(date +%s) - start )) s)"
}

# Check the inputs
for file in "$netlist" "$report" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/empty.v"; do
  [ -f "$file" ] || { echo "scan shift: missing file '$file'" >&2; exit 1; }
done
if [ "$level" = remap_engine ]; then
  # The engine's netlist holds the partition as a black box
  for file in "$channel_netlist" "$channel_report"; do
    [ -f "$file" ] || { echo "scan shift: missing file '$file'" >&2; exit 1; }
  done
fi
case $simulator in
  verilator) tools=(verilator) ;;
  icarus) tools=(iverilog vvp) ;;
  *) echo "scan shift: unknown simulator $simulator" >&2; exit 1 ;;
esac
for tool in "${tools[@]}"; do
  command -v "$tool" >/dev/null || { echo "scan shift: $tool is not installed" >&2; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Trace the chains in the netlist and write the stimulus
step "tracing the chains of $level"
channel_options=()
if [ "$level" = remap_engine ]; then
  channel_options=(--channel-netlist "$channel_netlist" --channel-report "$channel_report")
fi
"$python" "$root/scripts/scan_chains.py" prepare "$level" --netlist "$netlist" --report "$report" \
  "${channel_options[@]}" --work "$work"
chains=$([ "$level" = remap_engine ] && echo 20 || echo 4)
cycles=$(cat "$work/cycles.txt")

# Map the netlist's L and SL cells onto the RVT models
# The kit's own scan flop models are dropped in favour of tb/scan/scan_cells.v.
step "mapping cell names"
sources=("$work/netlist.v")
sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$work/netlist.v"
if [ "$level" = remap_engine ]; then
  sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$channel_netlist" > "$work/channel.v"
  sources+=("$work/channel.v")
fi
if grep -Eq '^ +[A-Za-z0-9]+_ASAP7_75t_(L|SL) ' "${sources[@]}"; then
  echo "scan shift: unmapped cell names remain" >&2
  exit 1
fi
sed -E '/^module SDF[HL]x[0-9]_ASAP7_75t_R /,/^endmodule/d' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/seq_cells.v"
sources+=("$root/tb/scan/scan_cells.v" "$work/seq_cells.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/empty.v"
  "$root/rtl/models/fakeram_256x64.sv" "$root/rtl/models/fakeram7_64x256.sv")

# Compile
step "compiling with $simulator"
defines=(-DSCAN_CHAINS="$chains" -DSCAN_CYCLES="$cycles")
if [ "$simulator" = verilator ]; then
  verilator --binary --timing -j "$threads" --x-initial unique --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT \
    --top-module scan_shift_tb --Mdir "$work/obj" -o shift -I"$work" "${defines[@]}" \
    "$root/tb/scan/scan_shift_tb.sv" "${sources[@]}" > "$work/compile.log" 2>&1 || {
    grep -m 20 '%Error' "$work/compile.log" || tail -n 20 "$work/compile.log"
    echo "scan shift: compile failed, log in $work/compile.log" >&2
    exit 1
  }
else
  iverilog -g2012 -gno-assertions -I"$work" "${defines[@]}" -s scan_shift_tb -o "$work/shift" \
    "$root/tb/scan/scan_shift_tb.sv" "${sources[@]}" > "$work/compile.log" 2>&1 || {
    grep -v -e warning -e sorry "$work/compile.log" | head -n 20
    echo "scan shift: compile failed, log in $work/compile.log" >&2
    exit 1
  }
fi

# Shift
# Verilator is two-state, so it runs twice from different random power-up states. An output
# that depends on the power-up state after the flush counts as unknown.
traces=()
if [ "$simulator" = verilator ]; then
  for seed in 1 2; do
    step "shifting $cycles cycles, power-up seed $seed"
    "$work/obj/shift" +verilator+rand+reset+2 +verilator+seed+$seed +stimulus="$work/stimulus.txt" \
      +trace="$work/trace_$seed.txt" > "$work/shift_$seed.log" 2>&1 || {
      tail -n 20 "$work/shift_$seed.log"
      echo "scan shift: simulation failed" >&2
      exit 1
    }
    grep -q "scan shift: $cycles cycles done" "$work/shift_$seed.log" || { echo "scan shift: simulation did not finish" >&2; exit 1; }
    traces+=("$work/trace_$seed.txt")
  done
else
  step "shifting $cycles cycles"
  vvp -n "$work/shift" +stimulus="$work/stimulus.txt" +trace="$work/trace.txt" > "$work/shift.log" 2>&1 || {
    tail -n 20 "$work/shift.log"
    echo "scan shift: simulation failed" >&2
    exit 1
  }
  grep -q "scan shift: $cycles cycles done" "$work/shift.log" || { echo "scan shift: simulation did not finish" >&2; exit 1; }
  traces+=("$work/trace.txt")
fi

# Compare with the netlist and the report
step "checking the chains"
status=0
"$python" "$root/scripts/scan_chains.py" check --work "$work" "${traces[@]}" | tee "$work/result.txt" || status=1
step "done"
exit $status
