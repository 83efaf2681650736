# SHIFT MODE HOLD
# After the functional repair of the clock tree step, hold is repaired once
# more with the shift SDC. At the top it times the paths between trees, which
# are false for hold in functional mode, at scan_clk through every tree. The
# result also replaces 4_cts.odb; 4_cts.sdc stays the functional SDC for routing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_LAYERS)]} {
  set_wire_rc -clock -layer [lindex [split $::env(CLOCK_LAYERS) -] end]
}
set_dont_use $::env(DONT_USE_CELLS)

# The SDC places the port budgets at the register nearest the mean arrival
# of scan_clk, so the trees' wires are estimated before it is read. Read on
# cell delays alone, the pick ignored the trees' wires, and the buffers that
# the session added for the scan ports followed the register it happened to
# take (792 in R13, 112 in R15).
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set reference [at_mean_arrival scan_clk]
if {[llength $reference] != 4} {
  error "no reference register for scan_clk: $reference"
}
set pin [lindex $reference 3]
set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] scan_clk]
puts "Shift port reference: [get_full_name $pin]"
foreach corner $::env(CORNERS) {
  puts [format "  %s: mean arrival %.3f ns, reference %.3f ns" $corner \
    [mean_clock_arrival scan_clk $corner] [sta::time_sta_ui [dict get $arrivals $corner]]]
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
file copy -force $::env(RESULTS_DIR)/4_2_shift_hold.odb $::env(RESULTS_DIR)/4_cts.odb
