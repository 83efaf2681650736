# SHIFT MODE HOLD
# After the functional repair of the clock tree step, hold is repaired once
# more with the shift SDC. At the top it times the paths between trees, which
# are false for hold in functional mode, at scan_clk through every tree. The
# result also replaces 4_cts.odb; 4_cts.sdc stays the functional SDC for routing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_LAYERS)]} {
  set_wire_rc -clock -layer [lindex [split $::env(CLOCK_LAYERS) -] end]
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
file copy -force $::env(RESULTS_DIR)/4_2_shift_hold.odb $::env(RESULTS_DIR)/4_cts.odb
