#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

BUILD=build/bank/unit
SRAM="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
FFT_SOURCES=$(ls rtl/tsr_fft*.sv)
mkdir -p "$BUILD"

# BUILD
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module bank_tb --Mdir "$BUILD" -o bank_tb \
  rtl/tsr_pkg.sv rtl/tsr_sram_2p.sv rtl/tsr_clock_gate.sv rtl/tsr_reset_sync.sv rtl/tsr_bank*.sv $FFT_SOURCES \
  tests/unit/kit_cells.sv \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  tests/unit/bank_tb.sv > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; exit 1; }

# RUN
status=0
"$BUILD/bank_tb" "$@" > "$BUILD/run.log" 2>&1 || status=$?
cat "$BUILD/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/run.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
case "$summary" in
  *" 0 failed") exit "$status" ;;
  *) exit 1 ;;
esac
