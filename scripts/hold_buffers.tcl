set level $::env(DESIGN_NAME)
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : ""}]
if {$stage eq ""} {
  error "no complete stage database of $level (6_final, 5_route or 4_cts)"
}
set project [file dirname [file dirname [file normalize [info script]]]]
set odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$::env(RESULTS_DIR)/$stage.odb"}]
set modes {func shift}
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : ""}]
set budget 8.0
set skew_limit 0.6
set surplus_slack 0.5
set failures {}

# MODES
# A session holds one SDC, so each mode is timed in a session of its own,
# which writes the worst hold path through every hold buffer to
# hold_paths_<mode>.txt. This session then counts each buffer once.
if {$mode eq ""} {
  file mkdir $::env(REPORTS_DIR)
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
  foreach timed $modes {
    file delete $::env(REPORTS_DIR)/hold_paths_$timed.txt
    set ::env(HOLD_MODE) $timed
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads $threads [info script] >@ stdout 2>@ stderr}]} {
      lappend failures "the $timed session stopped with an error"
    }
  }
  unset ::env(HOLD_MODE)
} elseif {$mode ni $modes} {
  error "HOLD_MODE must be one of $modes, not $mode"
}

# DATABASE
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
set block [ord::get_db_block]

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc is_buffer {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# HOLD BUFFERS
# repair_timing names every buffer that it inserts for hold holdN, at the
# tree step, in the shift session, after global routing and in the routed
# ECO's shift and func passes; no other step uses the name. The routed ECO's
# edit pass adds memory clock drivers (memclk_), read-data drivers
# (read_buffer_) and clock fanout splits (clksplit_), which are not.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  if {![is_buffer [$inst getMaster]]} {
    lappend failures "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
    continue
  }
  if {[$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL" ||
      [[$inst findITerm A] getNet] eq "NULL" || [[$inst findITerm X] getNet] eq "NULL"} {
    lappend failures "[$inst getName] is not connected"
    continue
  }
  lappend hold_buffers $inst
}

if {$mode ne ""} {
  # PARASITICS
  # Each corner reads its own SPEF, the capacitance scaled as sign-off
  # scales it. A routed stage is extracted here.
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$stage eq "6_final"} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
    }
  } elseif {[string match 5_* $stage]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(REPORTS_DIR)/hold_buffers_$mode.spef
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }

  # CONSTRAINTS
  # The flow repairs func with the test pins free, so they are free here too
  set ::env(SCAN_PINS_FREE) 1
  set ::clock_tree_built 1
  read_sdc $project/constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]

  # Timing is updated in full before the searches through each buffer. Left
  # to the first of them, the update ran for over 40 minutes at the top.
  report_worst_slack -min

  # WORST HOLD PATHS
  # The pins of a path run from its end back to its clock source. A tree is
  # named by its root multiplexer at the top and by its clock port in the bank.
  proc tree_root {pins} {
    foreach pin $pins {
      if {[regexp {^(.*u_clock_mux_[^/]*)\.u_cell/X$} [get_full_name $pin] -> mux]} {
        return $mux
      }
    }
    return [get_full_name [lindex $pins end]]
  }

  proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
      return [list port [get_full_name $pin] ""]
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "tsr_bank"} {
      set kind bank
    } elseif {[$master isBlock]} {
      set kind sram
    } else {
      set kind cell
    }
    return [list $kind [$inst getName] [[$iterm getMTerm] getName]]
  }

  # The order of the tests sets the precedence of the causes. Scan shift
  # paths end at a scan data or enable pin, a bank's scan pin or a scan_out
  # port, or start at a scan_in port. A crossing runs between two clocked
  # sinks on different trees, or on branches whose skew in the hold check
  # (capture after launch, uncertainty included) is over a domain's limit.
  proc path_cause {start end launch capture skew held} {
    lassign $start start_kind start_name
    lassign $end end_kind end_name end_pin
    if {$end_kind eq "sram"} {
      return sram
    }
    if {($end_kind eq "cell" && $end_pin in {SCD SCE}) || ($end_kind eq "bank" && [string match scan_* $end_pin]) ||
        ($end_kind eq "port" && [string match scan_out* $end_name]) || ($start_kind eq "port" && [string match scan_in* $start_name])} {
      return scan
    }
    if {$end_kind eq "port" && $held} {
      return held
    }
    if {$end_kind eq "bank" && $start_kind ne "port"} {
      return broadcast
    }
    if {$start_kind ne "port" && $end_kind ne "port" && ($launch ne $capture || $skew > $::skew_limit)} {
      return crossing
    }
    if {$start_kind eq "port"} {
      return port_in
    }
    if {$end_kind eq "port"} {
      return port_out
    }
    return register
  }

  set file [open $::env(REPORTS_DIR)/hold_paths_$mode.txt w]
  foreach inst $hold_buffers {
    set name [$inst getName]
    set ends [find_timing_paths -path_delay min -through [sta::find_pin $name/X] -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
      puts $file [list $name none]
      continue
    }
    set end [lindex $ends 0]
    set path [$end path]
    set end_pin [pin_kind [$end pin]]
    set start_pin [pin_kind [[$path start_path] pin]]
    set launch [tree_root [$path pins]]
    set capture_path [$end target_clk_path]
    set capture [expr {$capture_path eq "NULL" || $capture_path eq "" ? "none" : [tree_root [$capture_path pins]]}]
    set skew [expr {[$end is_check] ? -[sta::time_sta_ui [$end clk_skew]] : 0.0}]
    set held [expr {[$end is_output_delay] && [sta::time_sta_ui [$end margin]] > 0.0}]
    set cause [path_cause $start_pin $end_pin $launch $capture $skew $held]
    puts $file [list $name [format %.3f [sta::time_sta_ui [$end slack]]] $cause \
      [string trimright [join [lrange $start_pin 1 end] /] /] [string trimright [join [lrange $end_pin 1 end] /] /] \
      $launch $capture [format %.3f $skew]]
  }
  close $file
  exit
}

# STANDARD-CELL AREA
# Every placed core cell counts: logic, registers, clock tree, hold and
# antenna cells. Fill and decap (class CORE SPACER), tap and end cap cells,
# spares and macros do not.
set cell_area 0.0
set cell_count 0
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP} || [$master isEndCap]} {
    dict incr left_out $type
    continue
  }
  if {![$inst isPlaced]} {
    dict incr left_out unplaced
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    dict incr left_out spare
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}

# Cells of the routed edit pass, counted as standard cells only
set edit_cells [dict create memclk_ 0 read_buffer_ 0 clksplit_ 0]
foreach inst [$block getInsts] {
  foreach prefix [dict keys $edit_cells] {
    if {[string match $prefix* [$inst getName]]} {
      dict incr edit_cells $prefix
    }
  }
}

# Buffers that the flow's logs report as inserted for hold, up to this stage
set logged {}
set logged_total 0
if {[info exists ::env(FLOW_LOG_DIR)]} {
  set last_step [string index $stage 0]
  foreach log [lsort [glob -nocomplain -directory $::env(FLOW_LOG_DIR) {[0-9]_[0-9]_*.log}]] {
    if {[string match *.tmp.log $log] || [string index [file tail $log] 0] > $last_step} continue
    set file [open $log]
    set inserted 0
    foreach line [split [read $file] "\n"] {
      if {[regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> count]} {
        incr inserted $count
      }
    }
    close $file
    if {$inserted} {
      lappend logged "[file rootname [file tail $log]] $inserted"
      incr logged_total $inserted
    }
  }
}

# CAUSES
# A buffer counts once, under the mode whose worst hold path through it has
# the least slack over the corners, and under that path's cause. Where both
# modes give the same slack to the picosecond, it counts once under both.
set causes {
  sram "SRAM inputs"
  scan "scan shift paths"
  held "port outputs held 0.3 ns"
  broadcast "broadcast and configuration into the banks"
  crossing "crossings of trees of unequal depth"
  port_in "port inputs"
  port_out "port outputs without hold time"
  register "register to register"
  untimed "no hold check in either mode"
}
set paths [dict create]
foreach timed $modes {
  set name $::env(REPORTS_DIR)/hold_paths_$timed.txt
  if {![file exists $name]} {
    lappend failures "no hold paths of $timed ($name)"
    continue
  }
  set file [open $name]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line ne ""} {
      dict set paths $timed [lindex $line 0] $line
    }
  }
  close $file
}

set count [dict create]
set area [dict create]
set missing [dict create]
set untimed {}
set timed_twice 0
set surplus_count 0
set surplus_area 0.0
set details {}
foreach inst $hold_buffers {
  set name [$inst getName]
  set records [dict create]
  foreach timed $modes {
    if {[dict exists $paths $timed $name]} {
      dict set records $timed [dict get $paths $timed $name]
    } else {
      dict lappend missing $timed $name
    }
  }
  if {[dict size $records] < [llength $modes]} continue

  set least ""
  set chosen_mode none
  set slacks {}
  dict for {timed record} $records {
    set slack [lindex $record 1]
    lappend slacks $slack
    if {$slack eq "none"} continue
    if {$least eq "" || $slack < $least} {
      set least $slack
      set chosen_mode $timed
    } elseif {$slack == $least} {
      set chosen_mode both
    }
  }
  if {"none" ni $slacks} {
    incr timed_twice
  }
  set buffer_area [master_area [$inst getMaster]]
  if {$chosen_mode eq "none"} {
    lappend untimed $name
    set chosen [list $name none untimed "" "" "" "" ""]
  } else {
    set chosen [dict get $records [expr {$chosen_mode eq "both" ? [lindex $modes 0] : $chosen_mode}]]
  }
  if {$least ne "" && $least > $surplus_slack} {
    incr surplus_count
    set surplus_area [expr {$surplus_area + $buffer_area}]
  }
  lassign $chosen buffer slack cause start end launch capture skew
  set key "$cause $chosen_mode"
  dict incr count $key
  dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + $buffer_area}]
  lappend details [format "%-12s %-10s %-6s %-22s %8s %8s  %s -> %s  (%s -> %s, %s)" $name $cause $chosen_mode \
    [[$inst getMaster] getName] {*}$slacks $start $end $launch $capture $skew]
}
dict for {timed names} $missing {
  lappend failures "[llength $names] hold buffers missing from the $timed session, [lindex $names 0] first"
}
if {[llength $untimed]} {
  lappend failures "[llength $untimed] hold buffers on no hold path in either mode, [lindex $untimed 0] first"
}

# TABLE
set total_count 0
set total_area 0.0
set lines {}
lappend lines "hold buffers of $level in $odb"
lappend lines [format "standard-cell area %.1f um2 in %d placed core cells, clock tree, hold and antenna cells included (left out: %s)" $cell_area $cell_count \
  [join [lmap {type number} $left_out {string cat "$number $type"}] ", "]]
lappend lines "hold buffers are the instances named holdN: [llength $hold_buffers] found[expr {[llength $logged] ? ", $logged_total inserted by the flow ([join $logged ", "])" : ""}]"
lappend lines "not hold buffers: [join [lmap {prefix number} $edit_cells {string cat "$number $prefix"}] ", "] of the routed edit pass"
lappend lines [format "%-46s %-6s %7s %10s %8s" cause mode buffers "area um2" "% cells"]
dict for {cause label} $causes {
  set rows 0
  foreach timed [concat $modes both none] {
    if {![dict exists $count "$cause $timed"]} continue
    set number [dict get $count "$cause $timed"]
    set value [dict get $area "$cause $timed"]
    lappend lines [format "%-46s %-6s %7d %10.1f %8.3f" $label $timed $number $value [expr {$cell_area > 0 ? 100.0 * $value / $cell_area : 0.0}]]
    incr total_count $number
    set total_area [expr {$total_area + $value}]
    incr rows
  }
  if {!$rows && $cause ni {port_in port_out untimed}} {
    lappend lines [format "%-46s %-6s %7d %10.1f %8.3f" $label - 0 0.0 0.0]
  }
}
set share [expr {$cell_area > 0 ? 100.0 * $total_area / $cell_area : 100.0}]
lappend lines [format "%-46s %-6s %7d %10.1f %8.3f" total "" $total_count $total_area $share]
lappend lines "$timed_twice buffers have hold paths in both modes, each counted once: in the mode of its least slack, or under both at equal slack"
lappend lines [format "%d buffers (%.1f um2) sit on hold paths with more than %.1f ns of slack in every mode that times them" $surplus_count $surplus_area $surplus_slack]
if {$share > $budget} {
  lappend failures [format "hold buffers take %.2f%% of the standard-cell area, over %.0f%%" $share $budget]
}
if {$cell_count == 0} {
  lappend failures "no placed standard cell"
}

# VERDICT
set report [open $::env(REPORTS_DIR)/hold_buffers.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
  puts "FAIL: $failure"
  puts $report "FAIL: $failure"
}
puts "$verdict: hold buffers of $level"
puts $report "$verdict: hold buffers of $level"
close $report

set list [open $::env(REPORTS_DIR)/hold_buffers_by_instance.txt w]
puts $list [format "%-12s %-10s %-6s %-22s %8s %8s  %s" buffer cause mode cell func shift "start -> end  (launch tree -> capture tree, skew)"]
foreach line [lsort $details] {
  puts $list $line
}
close $list
if {[llength $failures]} {
  exit 1
}
