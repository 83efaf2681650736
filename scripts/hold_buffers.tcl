set level $::env(DESIGN_NAME)
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : ""}]
if {$stage eq ""} {
  error "no complete stage database of $level (6_final, 5_route or 4_cts)"
}
set odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$::env(RESULTS_DIR)/$stage.odb"}]
set budget 8.0
set failures {}

# DATABASE
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# TIMING
# Hold slack tells which endpoint a buffer serves. The flow repaired hold
# against the level's functional SDC with the test pins free, so the same
# constraints are read here.
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(REPORTS_DIR)/hold_buffers.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set ::env(SCAN_PINS_FREE) 1
set ::clock_tree_built 1
read_sdc [file dirname [file dirname [file normalize [info script]]]]/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd min

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc is_buffer {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# STANDARD-CELL AREA
# Every placed core cell counts: logic, registers, clock tree, hold and
# antenna cells. Fill and decap (class CORE SPACER), tap and end cap cells and
# macros do not.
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
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}

# HOLD BUFFERS
# repair_timing names every buffer that it inserts for hold holdN, at clock
# tree synthesis and again after global routing; no other step uses the name.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  if {![is_buffer [$inst getMaster]]} {
    lappend failures "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
    continue
  }
  lappend hold_buffers $inst
}

# Buffers that the flow's logs report as inserted for hold, up to this stage
set logged {}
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
    }
  }
}

# CAUSES
# Each buffer's fanout is followed through buffers and logic to the registers,
# memories, banks and ports that it reaches, and its driver back through
# buffers to a register, gate or port. Where the endpoints fall under several
# causes, the endpoint with the least hold slack at any corner decides, and
# the order below breaks a tie.
set causes {
  scan "scan shift path into an SCD pin"
  broadcast "broadcast or configuration capture in a bank"
  sram "SRAM input pin"
  crossing "clock-domain crossing into a synchronizer"
  port_in "port input path"
  port_out "port output path"
  register "register to register"
}

proc endpoints {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < 5000} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getName] eq "tsr_bank"} {
        lappend found [list bank [$inst getName] $pin]
      } elseif {[$master isBlock]} {
        lappend found [list sram [$inst getName] $pin]
      } elseif {[$master isSequential]} {
        lappend found [list register [$inst getName] $pin]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    if {![is_buffer [$driver getMaster]]} {
      return [list instance [$driver getName]]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list none [$net getName]]
}

proc endpoint_cause {level source endpoint} {
  lassign $endpoint kind name pin
  if {$kind eq "register" && $pin eq "SCD"} {
    return scan
  }
  if {$kind eq "bank" && [string match scan_in* $pin]} {
    return scan
  }
  if {$kind eq "bank" && [regexp {^(bb|cfg)_} $pin]} {
    return broadcast
  }
  if {$level eq "tsr_bank" && [lindex $source 0] eq "port" && [regexp {^(bb|cfg)_} [lindex $source 1]]} {
    return broadcast
  }
  if {$kind eq "sram"} {
    return sram
  }
  # Both synchronizer modules name their first stage stage1
  if {$kind eq "register" && $pin eq "D" && [string match *.stage1* $name]} {
    return crossing
  }
  if {[lindex $source 0] eq "port"} {
    return port_in
  }
  if {$kind eq "port"} {
    return port_out
  }
  return register
}

# Hold slack of an endpoint in ns, or 1e9 where hold is not checked
proc endpoint_slack {endpoint} {
  lassign $endpoint kind name pin
  set pin [sta::find_pin [expr {$kind eq "port" ? $name : "$name/$pin"}]]
  if {$pin eq "NULL"} {
    return 1e9
  }
  set slack [get_property $pin slack_min]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : 1e9}]
}

set order [dict keys $causes]
set count [dict create]
set area [dict create]
foreach cause $order {
  dict set count $cause 0
  dict set area $cause 0.0
}
set mixed 0
set details {}
foreach inst $hold_buffers {
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL"} {
    lappend failures "[$inst getName] is not connected"
    continue
  }
  set source [source_of $input]
  set reached [endpoints $output]
  if {![llength $reached] || [lindex $source 0] eq "none"} {
    lappend failures "[$inst getName] has no endpoint or no driver"
    continue
  }
  set found {}
  set worst ""
  foreach endpoint $reached {
    set cause [endpoint_cause $level $source $endpoint]
    lappend found $cause
    set slack [endpoint_slack $endpoint]
    set rank [lsearch $order $cause]
    if {$worst eq "" || $slack < [lindex $worst 0] || ($slack == [lindex $worst 0] && $rank < [lindex $worst 1])} {
      set worst [list $slack $rank $cause $endpoint]
    }
  }
  if {[llength [lsort -unique $found]] > 1} {
    incr mixed
  }
  lassign $worst slack rank cause endpoint
  dict incr count $cause
  dict set area $cause [expr {[dict get $area $cause] + [master_area [$inst getMaster]]}]
  lassign $endpoint kind name pin
  set slack_text [expr {$slack < 1e6 ? [format %.3f $slack] : "none"}]
  lappend details [format "%-12s %-10s %-22s %9s %5d  %s -> %s%s" [$inst getName] $cause \
    [[$inst getMaster] getName] $slack_text [llength $reached] [lindex $source 1] $name [expr {$pin ne "" ? "/$pin" : ""}]]
}

# TABLE
set total_count [llength $hold_buffers]
set total_area 0.0
dict for {cause value} $area {
  set total_area [expr {$total_area + $value}]
}
set share [expr {$cell_area > 0 ? 100.0 * $total_area / $cell_area : 100.0}]
set lines {}
lappend lines "hold buffers of $level in $odb"
lappend lines [format "standard-cell area %.1f um2 in %d placed core cells, clock tree, hold and antenna cells included (left out: %s)" $cell_area $cell_count \
  [join [lmap {type number} $left_out {string cat "$number $type"}] ", "]]
if {[llength $logged]} {
  lappend lines "inserted for hold by the flow: [join $logged ", "]"
}
lappend lines [format "%-46s %7s %10s %8s" cause buffers "area um2" "% cells"]
foreach cause $order {
  lappend lines [format "%-46s %7d %10.1f %8.3f" [dict get $causes $cause] [dict get $count $cause] \
    [dict get $area $cause] [expr {$cell_area > 0 ? 100.0 * [dict get $area $cause] / $cell_area : 0.0}]]
}
lappend lines [format "%-46s %7d %10.1f %8.3f" total $total_count $total_area $share]
lappend lines "$mixed buffers reach endpoints of more than one cause and are counted under their least hold slack"
if {$share > $budget} {
  lappend failures [format "hold buffers take %.2f%% of the standard-cell area, over %.0f%%" $share $budget]
}
if {$cell_count == 0} {
  lappend failures "no placed standard cell"
}

# VERDICT
file mkdir $::env(REPORTS_DIR)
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
puts $list [format "%-12s %-10s %-22s %9s %5s  %s" buffer cause cell "slack ns" reach "source -> deciding endpoint"]
foreach line [lsort $details] {
  puts $list $line
}
close $list
if {[llength $failures]} {
  exit 1
}
