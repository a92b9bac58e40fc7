#!/bin/bash
# Root clock gate check in the idle run

set -o pipefail

if [ $# -lt 2 ]; then
  echo "usage: root_gate_check.sh BUILD_DIR pass|fail [SLICE_SOURCE]" >&2
  exit 2
fi
build=$1
expect=$2
slice_source=${3:-rtl/rsc_slice.sv}
mkdir -p "$build"

# Take the top's sources and the bench from its design file, with the slice source replaced if one is given
sources=$(python3 -c '
import json, sys
design = json.load(open("designs/rsc_top.json"))
files = [sys.argv[1] if f == "rtl/rsc_slice.sv" else f for f in design["files"]]
print(" ".join(files + design["bench"]["files"]))
' "$slice_source") || { echo "root_gate_check: FAIL cannot read designs/rsc_top.json"; exit 1; }

# Build the bench with the probe bound to every clock-gate cell
echo "root_gate_check: building the bench with $slice_source"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$build/obj" --cc --main --exe --prefix Vbench --top-module rsc_tb \
    -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Irtl -Imodels -Itb \
    tests/formal/icg_model.sv $sources tests/formal/root_gate_probe.sv > "$build/build.log" 2>&1 ||
   ! make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1; then
  grep -i "error" "$build/build.log" | head -n 20
  echo "root_gate_check: FAIL the bench did not build (see $build/build.log)"
  exit 1
fi

# Run the idle test
echo "root_gate_check: running +test=idle"
"$build/obj/bench" +test=idle +period_ns=1.149 > "$build/idle.log" 2>&1
grep -E "root gate|root clock|BENCH" "$build/idle.log"
edges=$(grep -c "root clock edges in the idle window" "$build/idle.log")
verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$build/idle.log" | tail -n 1)

# Judge: a pass needs the check to have run on all four slices, a failure needs the root gate's own message
if [ "$expect" = pass ]; then
  if [ "$verdict" = "BENCH PASS" ] && [ "$edges" -eq 4 ]; then
    echo "root_gate_check: PASS every root gate stopped away from ticks in the idle window"
    exit 0
  fi
  echo "root_gate_check: FAIL expected a passing idle run with the root gate check on 4 slices" \
    "($verdict, $edges slices)"
  exit 1
fi
message="root clock gate open in the idle window away from any tick"
if [ "$verdict" = "BENCH FAIL" ] && grep -q "$message" "$build/idle.log"; then
  echo "root_gate_check: PASS the idle run fails on $slice_source, as it must"
  exit 0
fi
echo "root_gate_check: FAIL expected the idle run to fail on the root gate with $slice_source ($verdict)"
exit 1
