# CLOCK
create_clock -name clk_dsp -period 8.51 [get_ports clk_dsp]
set_clock_uncertainty -setup 0.256 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PINS
# Functional mode holds scan_mode and scan_en low. The flow sets SCAN_PINS_FREE
# and leaves them free, so that the shift paths are timed and repaired too.
if {![info exists ::env(SCAN_PINS_FREE)]} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# DRIVERS AND LOADS
# Timing views are written without a driving cell, because the top's own tree
# drives the bank's pins.
if {![info exists ::env(VIEW_WITHOUT_DRIVER)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dsp]

# Broadcast and configuration in. The top launches these from a register at the
# bank's pins and the bank captures them on the falling edge. The launch is at
# most 1.0 ns after the mean clock arrival (clock to output 0.5 ns and wire 0.5 ns
# at slow, bank and top flops in step). Bank flops may see clk_dsp up to 2.1 ns
# after the top's, so the earliest change is 0.1 - 2.1 = -2.0 ns.
set broadcast_in [get_ports {bb_* cfg_*}]
set_input_delay {*}$outside -max 1.0 $broadcast_in
set_input_delay {*}$outside -min -2.0 $broadcast_in

# Result out. res_ goes straight into a top register next to the bank. With the
# bank 2.1 ns late, 0.2 ns of setup and 0.5 ns of wire leave 8.51 - 2.8 ns; with
# the clocks in step the top register needs no hold beyond its wire.
set result_out [get_ports {res_*}]
set_output_delay {*}$outside -max 2.8 $result_out
set_output_delay {*}$outside -min 0.0 $result_out

# Scan ports in functional mode, scan_out with the budgets of res_. scan_in
# comes from a lockup latch at the top's scan port that is open while clk_dsp
# is high, so it launches on the rising edge like the broadcast registers and
# the falling-edge flops at the head of each chain capture it half a period
# later. The latch stands at the top's south edge, so the launch is at most
# 3.0 ns after the mean clock arrival (gate to output 0.5 ns and up to 2.5 ns
# of buffered route at slow, bank and top flops in step). The earliest change
# is that of the broadcast, -2.0 ns.
set_input_delay {*}$outside -max 3.0 [get_ports scan_in*]
set_input_delay {*}$outside -min -2.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2.8 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Test pins while the flow leaves them free. They change only between
# tests, and their setup and hold are signed off in shift at scan_clk, so in
# the flow they are bounded like static pins.
if {[info exists ::env(SCAN_PINS_FREE)]} {
  set outside [at_mean_arrival clk_dsp]
  set_input_delay {*}$outside -max 2.0 [get_ports {scan_mode scan_en}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_mode scan_en}]
  set_max_delay 8.51 -ignore_clock_latency -from [get_ports {scan_mode scan_en}]
  set_false_path -hold -from [get_ports {scan_mode scan_en}]
}

# RESET
# rst_dsp_n is asserted asynchronously and released through the bank's own
# synchronizer, so it has no clock. Its assertion is bounded to one period.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]
