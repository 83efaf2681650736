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
# cells, and any that appear are counted with the fill. Spares count as
# standard cells.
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
  lappend lines [format "%-28s %8d %12.1f um2" [dict get {cells "standard cells and spares" fill "fill, decap and tap cells" macros "macros"} $class] \
    [dict get $count $class] [dict get $area $class]]
}
if {[dict get $count unplaced]} {
  lappend lines "[dict get $count unplaced] unplaced instances left out"
}

# DECAP
# Capacitance per cell at typ from the kit's netlists (doc/plan.rst,
# scripts/decap_capacitance.cir). The plan's figure is the least that the
# final database must hold.
set decap_farads [dict create sg13g2_decap_8 35.5e-15 sg13g2_decap_4 17.9e-15]
set decap_plan_nf [dict get {tsr_bank 1.25 tsr_top 2.15} $level]
set decap_count [dict create sg13g2_decap_8 0 sg13g2_decap_4 0]
set decap_area 0.0
set decap_farad 0.0
set decap_unlocked 0
set decap_unnamed 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $decap_farads $name]} continue
  dict incr decap_count $name
  set decap_area [expr {$decap_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  set decap_farad [expr {$decap_farad + [dict get $decap_farads $name]}]
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    incr decap_unlocked
  }
  if {![regexp {^decap_[0-9]+$} [$inst getName]]} {
    incr decap_unnamed
  }
}
lappend lines [format "decap: %d sg13g2_decap_8 and %d sg13g2_decap_4, %.1f um2, %.3f nF at typ, plan at least %.2f nF" \
  [dict get $decap_count sg13g2_decap_8] [dict get $decap_count sg13g2_decap_4] $decap_area [expr {$decap_farad * 1e9}] $decap_plan_nf]
if {$decap_farad * 1e9 < $decap_plan_nf} {
  lappend failures [format "decap %.3f nF is under the plan's %.2f nF" [expr {$decap_farad * 1e9}] $decap_plan_nf]
}
if {$decap_unlocked} {
  lappend failures "$decap_unlocked decap cells are not locked"
}
if {$decap_unnamed} {
  lappend failures "$decap_unnamed decap cells are not named decap_N"
}

# SPARES
# Every cluster of the plan holds its mix, each input on a tie net of its
# own cluster, each output open, every spare locked, and the logic spares
# dont_touch. A spare flop's clock pin is the only one on a clock net.
set spare_plan [dict get {tsr_bank 48 tsr_top 68} $level]
set spare_mix [dict create sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_2 1 sg13g2_o21ai_1 1 \
  sg13g2_mux2_2 1 sg13g2_xor2_1 1 sg13g2_buf_2 2 sg13g2_sdfrbpq_1 1 sg13g2_tielo 4]
set spare_distance_limit 200.0
set spare_count [dict create]
set spare_area 0.0
set clusters [dict create]
set spare_faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [$inst getMaster]
  set type [$master getName]
  dict incr spare_count $type
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![regexp {^(spare_c[0-9]+)_} $name -> cluster]} {
    lappend spare_faults "$name belongs to no cluster"
    continue
  }
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    lappend spare_faults "$name is [$inst getPlacementStatus], not LOCKED"
  }
  set flop [string match sg13g2_sdfrbpq* $type]
  if {!$flop && ![$inst isDoNotTouch]} {
    lappend spare_faults "$name is not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$type eq "sg13g2_tielo"} {
        if {$net eq "NULL" || ![string match ${cluster}_low* [$net getName]]} {
          lappend spare_faults "$name/$pin drives no tie net of $cluster"
          continue
        }
        foreach load [$net getITerms] {
          if {![string match ${cluster}_* [[$load getInst] getName]]} {
            lappend spare_faults "$name/$pin drives [[$load getInst] getName]"
          }
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend spare_faults "$name/$pin is connected to [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      lappend spare_faults "$name/$pin is open"
    } elseif {$flop && $pin eq "CLK"} {
      if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
        lappend spare_faults "$name/CLK is on [$net getName], not a clock net"
      }
    } elseif {![string match ${cluster}_low* [$net getName]]} {
      lappend spare_faults "$name/$pin is connected to [$net getName]"
    }
  }
}
set spare_total 0
set spare_lines {}
dict for {type per_cluster} $spare_mix {
  set found [expr {[dict exists $spare_count $type] ? [dict get $spare_count $type] : 0}]
  incr spare_total $found
  lappend spare_lines "$type $found"
  if {$found < $per_cluster * $spare_plan} {
    lappend failures [format "%d spare %s, plan %d" $found $type [expr {$per_cluster * $spare_plan}]]
  }
}
dict for {type found} $spare_count {
  if {![dict exists $spare_mix $type]} {
    lappend spare_faults "$found spares of $type, which the mix does not hold"
  }
}
lappend lines [format "spares: %d cells in %d clusters (plan %d), %.1f um2: %s" $spare_total [dict size $clusters] $spare_plan $spare_area [join $spare_lines ", "]]
if {[dict size $clusters] < $spare_plan} {
  lappend failures "[dict size $clusters] spare clusters, plan $spare_plan"
}
foreach fault [lrange $spare_faults 0 19] {
  lappend failures "spare $fault"
}
if {[llength $spare_faults] > 20} {
  lappend failures "[expr {[llength $spare_faults] - 20}] more spare faults"
}

# Greatest distance, along x plus y, from a point of a row to the centre of
# the nearest cluster, with the rows sampled every 5 um and at their ends
set centres {}
set centre_of [dict create]
dict for {cluster boxes} $clusters {
  set x_min 1e9
  set x_max -1e9
  set y_min 1e9
  set y_max -1e9
  foreach box $boxes {
    lassign $box a b c d
    set x_min [expr {min($x_min, $a)}]
    set x_max [expr {max($x_max, $b)}]
    set y_min [expr {min($y_min, $c)}]
    set y_max [expr {max($y_max, $d)}]
  }
  dict set centre_of $cluster [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
}
foreach cluster [lsort [dict keys $centre_of]] {
  lappend centres [dict get $centre_of $cluster]
  lappend lines [format "  %s at %.1f, %.1f um" $cluster {*}[dict get $centre_of $cluster]]
}
set worst 0.0
set worst_at ""
if {[llength $centres]} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set row_start [microns [$box xMin]]
    set row_end [microns [$box xMax]]
    set near {}
    foreach centre $centres {
      lappend near [list [lindex $centre 0] [expr {abs([lindex $centre 1] - $y)}]]
    }
    for {set x $row_start} {1} {set x [expr {min($x + 5.0, $row_end)}]} {
      set best 1e9
      foreach centre $near {
        set distance [expr {abs([lindex $centre 0] - $x) + [lindex $centre 1]}]
        if {$distance < $best} {
          set best $distance
        }
      }
      if {$best > $worst} {
        set worst $best
        set worst_at [format "%.1f, %.1f" $x $y]
      }
      if {$x >= $row_end} break
    }
  }
}
lappend lines [format "greatest distance from a row to the nearest spare cluster %.1f um (at %s), limit %.0f um" $worst $worst_at $spare_distance_limit]
if {![llength $centres] || $worst > $spare_distance_limit} {
  lappend failures [format "a row lies %.1f um from the nearest spare cluster, over %.0f um" $worst $spare_distance_limit]
}

# BANK UTILIZATION
# Standard cells, spares included, and macros over the core, checked without
# fill, decap and taps
if {$level eq "tsr_bank"} {
  set without [expr {100.0 * ([dict get $area cells] + [dict get $area macros]) / $core_area}]
  set with [expr {100.0 * ([dict get $area cells] + [dict get $area fill] + [dict get $area macros]) / $core_area}]
  lappend lines [format "utilization without fill, decap and taps %.2f%%, target %.0f%% +/- %.0f points" $without $target $tolerance]
  lappend lines [format "utilization with fill, decap and taps %.2f%%" $with]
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
