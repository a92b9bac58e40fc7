#!/bin/bash
# Timeout race of a slice mutant against the RTL

set -o pipefail

if [ $# -ne 3 ]; then
  echo "usage: timeout_race.sh MUTANT differs|same BUILD_DIR" >&2
  exit 2
fi
name=$1
expect=$2
build=$3/$name
mkdir -p "$build"

# Make the mutant beside the original slice
tclsh tests/formal/make_mutant.tcl "$name" "$build/mutant" -rename || exit 1

# Compile both with Icarus
sources=(rtl/rsc_pkg.sv rtl/rsc_slice_pkg.sv tests/formal/icg_model.sv rtl/rsc_clock_gate.sv rtl/rsc_rf_128x64.sv
  models/fakeregfile_128x64.sv rtl/rsc_slice_find_first.sv rtl/rsc_slice_queue.sv rtl/rsc_slice_timer.sv
  rtl/rsc_slice_insert.sv rtl/rsc_slice_close.sv rtl/rsc_slice_word.sv rtl/rsc_slice_output.sv rtl/rsc_slice.sv
  "$build/mutant/rsc_slice.sv" tests/formal/timeout_race_tb.sv)
echo "timeout_race: $name: compiling with iverilog -g2012"
if ! iverilog -g2012 -s timeout_race_tb -o "$build/race.vvp" "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -i "error" "$build/compile.log" | head -n 20
  echo "timeout_race: FAIL $name did not compile (see $build/compile.log)"
  exit 1
fi

# Run every trial and judge the count of trials that differ at the ports
timeout 600 vvp -n "$build/race.vvp" > "$build/race.log" 2>&1
grep -E "^timeout_race|word" "$build/race.log"
count=$(sed -nE 's/^timeout_race: ([0-9]+) of [0-9]+ trials differ at the ports$/\1/p' "$build/race.log")
if [ -z "$count" ]; then
  echo "timeout_race: FAIL $name: the run gave no count of trials (see $build/race.log)"
  exit 1
fi
if [ "$expect" = differs ] && [ "$count" -gt 0 ]; then
  echo "timeout_race: PASS $name changes the words at the slice's ports"
  exit 0
fi
if [ "$expect" = same ] && [ "$count" -eq 0 ]; then
  echo "timeout_race: PASS $name gives the RTL's words in every trial"
  exit 0
fi
echo "timeout_race: FAIL $name: $count trials differ, expected the result '$expect'"
exit 1
