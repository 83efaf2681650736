set level $::env(DESIGN_NAME)
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : ""}]
if {$stage eq ""} {
  error "no complete stage database of $level (6_final, 5_route or 4_cts)"
}
set odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$::env(RESULTS_DIR)/$stage.odb"}]
set target 56.0
set tolerance 2.0
set channel_limit 30.0
set failures {}
set lines {}

read_db $odb
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
lappend lines [format "%s in %s, core %.2f x %.2f um" $level $odb [microns [$core dx]] [microns [$core dy]]]

# AREA BY CLASS
# Fill and decap cells are class CORE SPACER; the kit has no tap or end cap
# cells, and any that appear are counted with the fill.
set area [dict create cells 0.0 fill 0.0 macros 0.0]
set count [dict create cells 0 fill 0 macros 0 unplaced 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    dict incr count unplaced
    continue
  }
  if {[$master isBlock]} {
    set class macros
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isEndCap]} {
    set class fill
  } else {
    set class cells
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach class {cells fill macros} {
  lappend lines [format "%-28s %8d %12.1f um2" [dict get {cells "standard cells" fill "fill, decap and tap cells" macros "macros"} $class] \
    [dict get $count $class] [dict get $area $class]]
}
if {[dict get $count unplaced]} {
  lappend lines "[dict get $count unplaced] unplaced instances left out"
}

# BANK UTILIZATION
# Standard cells and macros over the core, checked without fill and taps
if {$level eq "tsr_bank"} {
  set without [expr {100.0 * ([dict get $area cells] + [dict get $area macros]) / $core_area}]
  set with [expr {100.0 * ([dict get $area cells] + [dict get $area fill] + [dict get $area macros]) / $core_area}]
  lappend lines [format "utilization without fill and taps %.2f%%, target %.0f%% +/- %.0f points" $without $target $tolerance]
  lappend lines [format "utilization with fill and taps %.2f%%" $with]
  if {[dict get $count cells] == 0} {
    lappend failures "no placed standard cell"
  }
  if {abs($without - $target) > $tolerance} {
    lappend failures [format "utilization %.2f%% is more than %.0f points from %.0f%%" $without $tolerance $target]
  }
}

# BANK ROW AND CHANNELS
# The banks form one row flush with the north edge of the top's core, and
# each channel is the gap between the outlines of neighbouring banks.
if {$level eq "tsr_top"} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsr_bank"} {
      lappend banks [list [microns [[$inst getBBox] xMin]] $inst]
    }
  }
  set banks [lmap entry [lsort -real -index 0 $banks] {lindex $entry 1}]
  if {[llength $banks] != 4} {
    lappend failures "[llength $banks] banks found, four expected"
  }
  lappend lines [format "%-10s %10s %10s %10s %10s %12s" bank west east south north "north gap"]
  set previous ""
  set channels {}
  foreach bank $banks {
    set box [$bank getBBox]
    set north_gap [expr {[microns [$core yMax]] - [microns [$box yMax]]}]
    lappend lines [format "%-10s %10.2f %10.2f %10.2f %10.2f %12.2f" [$bank getName] \
      [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]] $north_gap]
    if {abs($north_gap) > 0.01} {
      lappend failures [format "%s is %.2f um from the north edge of the core" [$bank getName] $north_gap]
    }
    if {$previous ne ""} {
      set row_offset [expr {[microns [$box yMin]] - [microns [[$previous getBBox] yMin]]}]
      if {abs($row_offset) > 0.01} {
        lappend failures [format "%s sits %.2f um off the row of %s" [$bank getName] $row_offset [$previous getName]]
      }
      set channel [expr {[microns [$box xMin]] - [microns [[$previous getBBox] xMax]]}]
      lappend channels [format "%s to %s %.2f um" [$previous getName] [$bank getName] $channel]
      if {$channel <= 0.0 || $channel > $channel_limit} {
        lappend failures [format "channel between %s and %s is %.2f um, limit %.0f um" \
          [$previous getName] [$bank getName] $channel $channel_limit]
      }
    }
    set previous $bank
  }
  lappend lines "channels: [join $channels ", "]"
}

# VERDICT
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/utilization.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
foreach failure $failures {
  puts "FAIL: $failure"
  puts $report "FAIL: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "$verdict: utilization and floorplan of $level"
puts $report "$verdict: utilization and floorplan of $level"
close $report
if {[llength $failures]} {
  exit 1
}
