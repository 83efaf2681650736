#!/bin/sh
# Builds and runs the FFT unit testbench at FFT_LOG2 = 8 and 7.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0

for log2 in 8 7; do
  work=build/fft/unit$log2
  mkdir -p "$work"

  # The other length is built from a copy of the package with only FFT_LOG2 changed.
  sed "s/localparam int FFT_LOG2 = [0-9]*;/localparam int FFT_LOG2 = $log2;/" rtl/tsr_pkg.sv > "$work/tsr_pkg.sv"
  grep -q "localparam int FFT_LOG2 = $log2;" "$work/tsr_pkg.sv"

  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module fft_tb --Mdir "$work/obj" \
    "$work/tsr_pkg.sv" rtl/tsr_sram_2p.sv rtl/tsr_clock_gate.sv \
    rtl/tsr_fft_butterfly.sv rtl/tsr_fft_memory_stage.sv rtl/tsr_fft_stage.sv \
    rtl/tsr_fft_twiddle.sv rtl/tsr_fft_rotator.sv rtl/tsr_fft.sv \
    tests/unit/kit_cells.sv \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/unit/fft_tb.sv > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

  echo "FFT_LOG2 = $log2"
  "$work/obj/Vfft_tb" || status=1
done

exit $status
