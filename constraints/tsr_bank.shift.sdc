# CLOCK
# In shift the top's clk_dsp tree carries scan_clk into the bank's clock pin.
create_clock -name scan_clk -period 40.0 [get_ports clk_dsp]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PINS
# scan_mode is held high for the whole test. scan_en stays free, so that its
# own paths to the scan flops and clock gates are timed at scan_clk.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
if {![info exists ::env(VIEW_WITHOUT_DRIVER)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains. Each chain is entered from a lockup latch at the top, open while
# the clock is high, and left into a top flop next to the bank. The latch opens
# on the rising edge and the falling-edge flops at the head of each chain
# capture half a period later. The figures are those of the functional mode,
# whose paths have the same structure. Tester data that the open latch passes
# later in the high phase is timed at the top, through the latch.
set_input_delay {*}$outside -max 3.0 [get_ports scan_in*]
set_input_delay {*}$outside -min -2.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2.8 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set_input_delay {*}$outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# Functional ports keep their launch and capture registers in shift.
set broadcast_in [get_ports {bb_* cfg_*}]
set_input_delay {*}$outside -max 1.0 $broadcast_in
set_input_delay {*}$outside -min -2.0 $broadcast_in
set result_out [get_ports {res_*}]
set_output_delay {*}$outside -max 2.8 $result_out
set_output_delay {*}$outside -min 0.0 $result_out

# RESET
# In scan_mode the synchronizer is bypassed and rst_dsp_n resets every flop
# directly. It has no clock, so its assertion is bounded to a functional period.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]
