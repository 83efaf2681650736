name,figure,value
tsr_bank,bench_transform_cycles,144
tsr_bank,cell_area_um2,594951
tsr_bank,core_area_um2,1.38153e+06
tsr_bank,die_area_um2,1.41018e+06
tsr_bank,excepted_endpoints,3094
tsr_bank,exceptions,6
tsr_bank,hold_slack_ns,0.104926
tsr_bank,max_delays_ns,8.51
tsr_bank,period_ns,8.51
tsr_bank,power_mw,57.0295
tsr_bank,setup_slack_ns,0.409383
tsr_bank,synth_cells,38304
tsr_bank,timed_endpoints,22736
tsr_bank,wire_length_um,1.19668e+06
tsr_top,bench_transform_cycles,144
tsr_top,cell_area_um2,719852
tsr_top,core_area_um2,8.61305e+06
tsr_top,die_area_um2,8.69787e+06
tsr_top,excepted_endpoints,11618
tsr_top,exceptions,35
tsr_top,hold_slack_ns,0.122966
tsr_top,max_delays_ns,63.51
tsr_top,period_ns,8.51
tsr_top,power_mw,278.015
tsr_top,setup_slack_ns,0
tsr_top,synth_cells,39818
tsr_top,timed_endpoints,38212
tsr_top,wire_length_um,3.22877e+06
