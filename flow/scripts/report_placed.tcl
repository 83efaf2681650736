# Placed timing, area and cell counts of one level, read from 3_place.odb with
# placement parasitics. Run through the flow's 'run' target.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_timing.rpt
set summary $::env(REPORTS_DIR)/placed_summary.txt

# TIMING
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {input_pin slew capacitance fanout} -digits 3 > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 >> $report

set lines {}
lappend lines [format "setup WNS slow %.3f ns, TNS %.3f ns, failing endpoints %d" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] \
  [sta::endpoint_violation_count max]]
foreach corner {slow fast} {
  lappend lines [format "hold WNS %s %.3f ns, TNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}

# AREA AND CELLS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create all 0 buffers 0 flops 0 scan_flops 0 clock_gates 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macros
    continue
  }
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  dict incr counts all
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} { dict incr counts buffers }
  if {[string match sg13g2_sdfrbp* $name]} { dict incr counts scan_flops }
  if {[regexp {^sg13g2_(dfrbp|sdfrbp|dllr)} $name]} { dict incr counts flops }
  if {[string match sg13g2_slgcp* $name]} { dict incr counts clock_gates }
}
lappend lines [format "core %.1f x %.1f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
lappend lines "placed cells [dict get $counts all] (buffers [dict get $counts buffers],\
 logic [expr {[dict get $counts all] - [dict get $counts buffers]}]),\
 flops [dict get $counts flops] (scan [dict get $counts scan_flops]),\
 clock gates [dict get $counts clock_gates], macros [dict get $counts macros]"

set out [open $summary w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
