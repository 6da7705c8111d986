#!/bin/bash
# Four-state simulation after reset

# Runs the whole engine in Icarus from power-up with every register unknown and
# fails if a control output is unknown once reset has acted. With a patch file as
# argument it runs a patched copy of the RTL instead.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/four_state
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"

# Apply a fault, for the check's own test
if [ $# -gt 0 ]; then
  echo "four-state: applying $1"
  (cd "$work" && patch -s -p1 < "$1")
fi

echo "four-state: compiling"
files=$(grep -v '^//' "$root/rtl/files.f" | sed "s|^|$work/|")
iverilog -g2012 -gno-assertions -o "$work/sim" -s four_state_tb \
  "$work"/rtl/models/*.sv $files "$root/tb/four_state_tb.sv" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" 2> "$work/compile.log" || {
  cat "$work/compile.log"
  exit 1
}

echo "four-state: simulating"
vvp -n "$work/sim" | tee "$work/sim.log"
grep -q "^FOUR-STATE PASS" "$work/sim.log"
