#!/bin/sh
# Builds and runs the unit testbenches of the merge, report, recorder and replay.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/topdata}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
benches=${*:-merge report recorder}
status=0

mkdir -p "$build"
cd "$root"

for bench in $benches; do
  case $bench in
    merge)
      sources="rtl/tsr_pkg.sv rtl/tsr_merge_sorter.sv rtl/tsr_merge.sv tests/unit/merge_tb.sv" ;;
    report)
      sources="rtl/tsr_pkg.sv rtl/tsr_report.sv tests/unit/report_tb.sv" ;;
    recorder)
      sources="rtl/tsr_pkg.sv rtl/tsr_sync.sv rtl/tsr_sram_2p.sv rtl/tsr_recorder_write.sv rtl/tsr_recorder_mem.sv
               rtl/tsr_replay.sv tests/unit/kit_cells.sv $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
               $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tests/unit/recorder_tb.sv" ;;
    *)
      echo "unknown bench $bench"
      exit 2 ;;
  esac
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module "${bench}_tb" --Mdir "$build/$bench" -o "${bench}_tb" $sources > "$build/$bench.build.log" 2>&1 \
    || { echo "$bench: build failed, see $build/$bench.build.log"; status=1; continue; }
  echo "== $bench"
  "$build/$bench/${bench}_tb" || status=1
done

exit $status
