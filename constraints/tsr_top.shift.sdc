# CLOCK
# scan_mode selects scan_clk at the root multiplexer of every tree, so scan_clk
# clocks every flop of the top and of the four banks.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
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
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan ports, a quarter of the period each way
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 1.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min -0.3 [get_ports scan_out*]

# Functional ports keep their functional budgets against scan_clk
set_input_delay {*}$outside -max 10.0 [get_ports fe_*]
set_input_delay {*}$outside -min 1.0 [get_ports fe_*]
set_input_delay {*}$outside -max 3.8 [get_ports trk_tready]
set_input_delay {*}$outside -min 0.0 [get_ports trk_tready]
set_output_delay {*}$outside -max 3.8 [get_ports {trk_tvalid trk_tdata* trk_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {trk_tvalid trk_tdata* trk_tlast}]
set_input_delay {*}$outside -max 5.0 [get_ports rp_tready]
set_input_delay {*}$outside -min 1.0 [get_ports rp_tready]
set_output_delay {*}$outside -max 5.0 [get_ports {rp_tvalid rp_tdata* rp_tlast}]
set_output_delay {*}$outside -min -0.3 [get_ports {rp_tvalid rp_tdata* rp_tlast}]
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$outside -max 11.0 $ahb_in
set_input_delay {*}$outside -min 1.0 $ahb_in
set_output_delay {*}$outside -max 11.0 $ahb_out
set_output_delay {*}$outside -min -0.3 $ahb_out

# RESETS
# In scan_mode every synchronizer is bypassed and each reset acts directly.
# They have no clock, so assertion is bounded to the functional periods.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports rst_fe_n]
set_false_path -hold -from [get_ports rst_fe_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_rp_n]
set_false_path -hold -from [get_ports rst_rp_n]
