name,figure,value
tsr_bank,bench_transform_cycles,144
tsr_bank,cell_area_um2,584170
tsr_bank,core_area_um2,1.38153e+06
tsr_bank,die_area_um2,1.41018e+06
tsr_bank,excepted_endpoints,3094
tsr_bank,exceptions,6
tsr_bank,hold_slack_ns,0.094759
tsr_bank,max_delays_ns,8.51
tsr_bank,period_ns,8.51
tsr_bank,power_mw,56.456
tsr_bank,setup_slack_ns,0.337518
tsr_bank,synth_cells,38304
tsr_bank,timed_endpoints,22736
tsr_bank,wire_length_um,1.18814e+06
