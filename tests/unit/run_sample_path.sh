#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
build=build/sample_path
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module sample_path_tb -Mdir "$build" -o sample_path_tb \
  $sources tests/unit/kit_cells.sv \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  tests/unit/sample_path_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
"$build/sample_path_tb" "$@"
