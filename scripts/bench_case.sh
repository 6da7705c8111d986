#!/bin/bash
# Bench run on faulty RTL

set -euo pipefail

# Any unexpected stop gives no verdict, never a caught fault.
trap 'echo "bench case: stopped at line $LINENO without a verdict"; exit 2' ERR

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
name=$(basename "$patch_file" .patch)
work=${BENCH_CASE_DIR:-$root/build/bench_cases}/$name
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$root/tb" "$work/"

# Apply the fault; its first line names the run that must catch it
plusargs=$(sed -n 's/^run: //p' "$patch_file" | head -n 1)
if [ -z "$plusargs" ]; then
  echo "bench case $name: no 'run:' line in $patch_file"
  exit 2
fi
echo "bench case $name: $(sed -n 2p "$patch_file")"

# Each 'expect:' line ahead of the diff names text that the failing run must print
expected=()
while IFS= read -r line; do
  expected+=("$line")
done < <(sed -n '/^--- /q; s/^expect: //p' "$patch_file")
(cd "$work" && patch -s -p1 < "$patch_file")

# Take the file lists from design.json
files=$(python3 - "$root/design.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"] + design["bench"]["files"]))
PY
)

echo "bench case $name: building in $work"
if ! (cd "$work" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module remap_engine_tb \
      --Mdir obj -o bench -j 4 -CFLAGS -O0 -Itb -Irtl \
      tb/cell_models.sv rtl/models/*.sv $files > build.log 2>&1); then
  tail -n 20 "$work/build.log"
  echo "bench case $name: build failed"
  exit 2
fi

echo "bench case $name: running $plusargs"
(cd "$work" && timeout 600 obj/bench $plusargs +period_ns=0.8333 > run.log 2>&1) || true
grep -E "ERROR|Assertion failed|watchdog" "$work/run.log" | head -n 3 || true

# Exit 1 when the run fails with every expected text, 3 when it fails without one of them,
# 0 on a pass, 2 with no verdict (a crash or a time-out)
if grep -qE "^BENCH FAIL|Assertion failed" "$work/run.log"; then
  missing=0
  for text in "${expected[@]}"; do
    if grep -qF -- "$text" "$work/run.log"; then
      echo "bench case $name: found '$text'"
    else
      echo "bench case $name: no '$text' in $work/run.log"
      missing=1
    fi
  done
  if [ $missing -ne 0 ]; then
    echo "bench case $name: BENCH FAIL, but not from the expected check"
    exit 3
  fi
  echo "bench case $name: BENCH FAIL"
  exit 1
fi
if [ "$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "bench case $name: BENCH PASS"
  exit 0
fi
echo "bench case $name: no verdict, see $work/run.log"
exit 2
