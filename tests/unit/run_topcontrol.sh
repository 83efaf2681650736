#!/bin/sh
# Builds and runs the top control unit testbench with Verilator.
set -e
cd "$(dirname "$0")/../.."
build=build/topcontrol/unit
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module topcontrol_tb -Mdir "$build" -o topcontrol_tb \
  tests/unit/kit_cells.sv \
  rtl/tsr_pkg.sv rtl/tsr_sync.sv rtl/tsr_reset_sync.sv \
  rtl/tsr_crossing_side.sv rtl/tsr_reset_control.sv \
  rtl/tsr_sample_input.sv rtl/tsr_sample_fifo.sv rtl/tsr_broadcast.sv rtl/tsr_config_sequencer.sv \
  rtl/tsr_register_port.sv rtl/tsr_registers_hclk.sv rtl/tsr_registers_dsp.sv rtl/tsr_registers_fe.sv \
  rtl/tsr_registers_rp.sv rtl/tsr_recorder_link.sv rtl/tsr_ahb_slave.sv rtl/tsr_control.sv \
  tests/unit/topcontrol_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
"$build/topcontrol_tb" "$@"
