# CLOCKS
# Each tree starts at a port and passes its root multiplexer, which selects the
# functional clock while scan_mode is low.
create_clock -name clk_dsp -period 8.51 [get_ports clk_dsp]
create_clock -name clk_fe -period 25.0 [get_ports clk_fe]
create_clock -name clk_rp -period 10.0 [get_ports clk_rp]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.256 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.75 [get_clocks clk_fe]
set_clock_uncertainty -setup 0.3 [get_clocks clk_rp]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Front-end samples
set outside [at_mean_arrival clk_fe]
set_input_delay {*}$outside -max 10.0 [get_ports fe_*]
set_input_delay {*}$outside -min 1.0 [get_ports fe_*]

# Tracker report
set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 3.8 [get_ports trk_tready]
set_input_delay {*}$outside -min 0.0 [get_ports trk_tready]
set_output_delay {*}$outside -max 3.8 [get_ports {trk_tvalid trk_tdata* trk_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {trk_tvalid trk_tdata* trk_tlast}]

# Replay
set outside [at_mean_arrival clk_rp]
set_input_delay {*}$outside -max 5.0 [get_ports rp_tready]
set_input_delay {*}$outside -min 1.0 [get_ports rp_tready]
set_output_delay {*}$outside -max 5.0 [get_ports {rp_tvalid rp_tdata* rp_tlast}]
set_output_delay {*}$outside -min -0.3 [get_ports {rp_tvalid rp_tdata* rp_tlast}]

# AHB-Lite. hresetn is released synchronously by the fabric and is timed with
# the bus inputs.
set outside [at_mean_arrival hclk]
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$outside -max 11.0 $ahb_in
set_input_delay {*}$outside -min 1.0 $ahb_in
set_output_delay {*}$outside -max 11.0 $ahb_out
set_output_delay {*}$outside -min -0.3 $ahb_out

# Scan data. The tester holds scan_in still and reads no scan_out in
# functional mode. Each chain is timed against the clock of its tree: the
# bank chains 0 to 15 and own chains 16 to 20 on clk_dsp, 21 on clk_fe, 22 on
# hclk and 23 on clk_rp.
foreach {clock first last} {clk_dsp 0 20 clk_fe 21 21 hclk 22 22 clk_rp 23 23} {
  set chain_in {}
  set chain_out {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend chain_in [get_ports "scan_in\[$chain\]"]
    lappend chain_out [get_ports "scan_out\[$chain\]"]
  }
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 2.0 $chain_in
  set_input_delay {*}$outside -min 0.0 $chain_in
  set_output_delay {*}$outside -max 2.0 $chain_out
  set_output_delay {*}$outside -min 0.0 $chain_out
}

# Test pins while the flow leaves them free. They change only between
# tests, and their setup and hold are signed off in shift at scan_clk, so in
# the flow they are bounded like static pins into every domain.
if {[info exists ::env(SCAN_PINS_FREE)]} {
  set outside [at_mean_arrival clk_dsp]
  set_input_delay {*}$outside -max 2.0 [get_ports {scan_mode scan_en}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_mode scan_en}]
  set_max_delay 8.51 -ignore_clock_latency -from [get_ports {scan_mode scan_en}]
  set_false_path -hold -from [get_ports {scan_mode scan_en}]
}

# RESETS
# rst_dsp_n, rst_fe_n and rst_rp_n are asserted asynchronously and released
# through a synchronizer in each domain. Assertion is bounded to one period of
# the domain's clock.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports rst_fe_n]
set_false_path -hold -from [get_ports rst_fe_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_rp_n]
set_false_path -hold -from [get_ports rst_rp_n]

# CLOCK CROSSINGS
# Every crossing goes through a synchronizer, a Gray pointer or held data under
# a synchronized handshake. Each is bounded to the shorter of the two periods,
# so that a pointer's bits or a held word settle within one cycle of the faster
# clock; hold is not checked between unrelated clocks.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_dsp]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_fe]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_fe]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks hclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_rp]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_rp]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_rp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_rp] -to [get_clocks hclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_rp]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_rp]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_rp] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_rp] -to [get_clocks clk_fe]

# hresetn is timed as an hclk input, so its paths into the other domains start
# 11 ns into an hclk cycle. They are bounded to that cycle's end, one hclk
# period, rather than to the faster clock's.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks {clk_dsp clk_fe clk_rp}]
