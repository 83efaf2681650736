#!/bin/sh
# Builds and runs the tracker unit testbench; vectors are regenerated from the model and must match the committed ones.
set -e
cd "$(dirname "$0")/../.."
build=build/tracker
mkdir -p "$build"

python3 model/tracker.py "$build/cases" > /dev/null
diff -r -q tests/cases/tracker "$build/cases"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module tracker_tb --Mdir "$build/obj" -o tracker_tb \
  rtl/tsr_pkg.sv rtl/tsr_tracker_pkg.sv rtl/tsr_tracker_multiplier.sv rtl/tsr_tracker_datapath.sv \
  rtl/tsr_tracker_control.sv rtl/tsr_tracker_microcode.sv rtl/tsr_tracker.sv tests/unit/tracker_tb.sv \
  > "$build/verilator.log" 2>&1

"$build/obj/tracker_tb" "$@"
