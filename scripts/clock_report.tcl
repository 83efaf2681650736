set level $::env(DESIGN_NAME)
set mode $::env(REPORT_MODE)
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : ""}]
if {$stage eq ""} {
  error "no complete stage database of $level (6_final, 5_route or 4_cts)"
}
set project [file dirname [file dirname [file normalize [info script]]]]
set odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$::env(RESULTS_DIR)/$stage.odb"}]
set skew_limit 0.6
set top_limit 3.0
set flat_limit 5.1
set leaf_wire_limit 400.0
set failures {}
set notes {}

# Insertion is judged in func only. Its limits match the receiver's other
# clk_dsp loads, and scan_clk, which reaches the trees from its own port
# through the root multiplexers, has no insertion target. Skew is judged in
# both modes.
set judge_insertion [expr {$mode eq "func"}]

if {$mode ni {func shift}} {
  error "REPORT_MODE must be func or shift, not $mode"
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
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Each corner reads its own SPEF, the capacitance scaled as sign-off scales
# it (flow/scripts/corner_spef.tcl). A routed stage is extracted here, because
# its database holds no parasitics.
set rc_factors {slow 1.12 typ 1.0 fast 0.88}
if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
  }
  set parasitics "6_final_<corner>.spef"
} elseif {[string match 5_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner $::env(CORNERS) {
    adjust_rc -cc_factor [dict get $rc_factors $corner] -gndc_factor [dict get $rc_factors $corner]
    set spef $::env(REPORTS_DIR)/clock_${mode}_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# CONSTRAINTS
# The mode's own SDC, with the test pins held as the mode holds them
unset -nocomplain ::env(SCAN_PINS_FREE)
set ::clock_tree_built 1
read_sdc $project/constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# CLOCK SINKS
# Register clock pins, spare flops among them, SRAM clock pins and, at the
# top, the banks' clock pins. Clock gates are no sinks of the tree.
set sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[regexp {^sg13g2_s?lgcp} [$master getName]]} continue
  set kind [expr {[$master isBlock] ? "macro" : "register"}]
  dict set sinks [sta::get_full_name $pin] [list $pin $iterm $kind]
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master_name]} {
    set kind macro
    set pin_names {A_CLK B_CLK}
  } elseif {$master_name eq "tsr_bank"} {
    set kind bank
    set pin_names {clk_dsp}
  } else {
    continue
  }
  foreach pin_name $pin_names {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    dict set sinks [sta::get_full_name $pin] [list $pin $iterm $kind]
  }
}

# TREE ROOTS
# Each sink is traced back through buffers, inverters and clock gates to the
# port or the clock multiplexer that roots its tree.
set roots [dict create]
proc tree_root {net} {
  global roots
  set start $net
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $roots $net]} {
      set root [dict get $roots $net]
      break
    }
    lappend path $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      set root [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "undriven [$net getName]"}]
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match *u_clock_mux_*.u_cell [$driver getName]]} {
      set root [regsub {\.u_cell$} [$driver getName] ""]
      break
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set root [$driver getName]
      break
    }
  }
  if {![info exists root]} {
    error "clock of [$start getName] not traced to a root"
  }
  foreach traced $path {
    dict set roots $traced $root
  }
  return $root
}

# LEAF DRIVERS
# The output pin of the cell that drives a sink's clock net, or the port where
# no cell drives it
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] {*}[pin_xy $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list [$bterm getName] $x $y]
    }
  }
  return {}
}

# ARRIVALS
# The late arrival of the active edge at each sink, less the time of the clock
# edge that launched it, so a falling-edge register counts with its arrival of
# the clock's falling edge less half a period.
proc active_edge {pin} {
  set active rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

proc sink_arrivals {pin} {
  set found [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator [active_edge $pin] max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock} [$path tag] -> corner clock mark]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
    if {![dict exists $found $corner] || $latency > [lindex [dict get $found $corner] 0]} {
      dict set found $corner [list $latency $clock $edge]
    }
  }
  $paths finish
  return $found
}

set corners $::env(CORNERS)
set groups [dict create]
set unclocked {}
set leaf_wires [dict create]
dict for {name entry} $sinks {
  lassign $entry pin iterm kind
  set net [$iterm getNet]
  set root [tree_root $net]
  set driver [leaf_driver $net]
  if {![llength $driver]} {
    lappend failures "no driver of [$net getName], the clock net of $name"
  } else {
    lassign $driver driver_name driver_x driver_y
    lassign [pin_xy $iterm] pin_x pin_y
    set distance [ord::dbu_to_microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
    if {![dict exists $leaf_wires $root] || $distance > [lindex [dict get $leaf_wires $root] 0]} {
      dict set leaf_wires $root [list $distance $name $driver_name]
    }
  }
  set arrivals [sink_arrivals $pin]
  foreach corner $corners {
    if {![dict exists $arrivals $corner]} {
      lappend unclocked "$name ($corner)"
      continue
    }
    lassign [dict get $arrivals $corner] latency clock edge
    set group [expr {$kind eq "bank" ? "bank clock pins" : $kind eq "macro" ? "SRAM clock pins" :
      $edge eq "fall" ? "falling edge" : "rising edge"}]
    dict lappend groups [list $root $corner all] [list $latency $name $clock]
    dict lappend groups [list $root $corner $group] [list $latency $name $clock]
    if {[string match spare_* $name]} {
      dict lappend groups [list $root $corner "spare flops"] [list $latency $name $clock]
    }
  }
}

# TABLE
proc figures {entries} {
  set sorted [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $sorted {
    set total [expr {$total + [lindex $entry 0]}]
  }
  return [list [llength $sorted] [lindex $sorted 0 0] [expr {$total / [llength $sorted]}] \
    [lindex $sorted end 0] [lindex $sorted 0 1] [lindex $sorted end 1]]
}

set lines {}
lappend lines "clock arrival of $level, mode $mode, $odb with $parasitics, late arrivals in ns"
if {$level eq "tsr_top" && !$judge_insertion} {
  lappend lines "insertion is information only in shift and not judged, because the specification's limits match the receiver's\
 other clk_dsp loads in functional operation and scan_clk has no insertion target"
}
lappend lines [format "%-22s %-9s %-6s %-16s %6s %7s %7s %7s %7s" domain clock corner sinks count min mean max skew]
set insertion [dict create]
set roots_found [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
foreach root $roots_found {
  foreach corner $corners {
    foreach group {all "rising edge" "falling edge" "SRAM clock pins" "bank clock pins" "spare flops"} {
      if {![dict exists $groups [list $root $corner $group]]} continue
      set entries [dict get $groups [list $root $corner $group]]
      lassign [figures $entries] count minimum mean maximum earliest latest
      set clocks [lsort -unique [lmap entry $entries {lindex $entry 2}]]
      set skew [expr {$maximum - $minimum}]
      lappend lines [format "%-22s %-9s %-6s %-16s %6d %7.3f %7.3f %7.3f %7.3f" \
        $root [join $clocks ,] $corner $group $count $minimum $mean $maximum $skew]
      if {$group ne "all"} continue
      dict set insertion $root $corner $maximum
      lappend lines "  earliest $earliest, latest $latest"
      if {$skew > $skew_limit} {
        lappend failures [format "skew of %s at %s is %.3f ns, over %.1f ns (latest %s)" \
          $root $corner $skew $skew_limit $latest]
      }
      if {$level eq "tsr_top" && $maximum > $top_limit} {
        set message [format "insertion of %s at %s is %.3f ns, over %.1f ns (%s)" \
          $root $corner $maximum $top_limit $latest]
        if {$judge_insertion} {
          lappend failures $message
        } else {
          lappend notes "$message, not judged in $mode"
        }
      }
    }
  }
}

# LEAF WIRES
# Geometry alone, so each tree is judged once and not per corner
lappend lines "farthest clock sink from its leaf driver, Manhattan distance in um"
foreach root [lsort [dict keys $leaf_wires]] {
  lassign [dict get $leaf_wires $root] distance name driver_name
  lappend lines [format "%-22s %8.1f  %s from %s" $root $distance $name $driver_name]
  if {$distance > $leaf_wire_limit} {
    lappend failures [format "leaf wire of %s is %.1f um, over %.0f um (%s from %s)" \
      $root $distance $leaf_wire_limit $name $driver_name]
  }
}

# SPREAD IN SHIFT
# In shift, scan_clk reaches all four top trees through their multiplexers,
# so a functional crossing becomes a path of one clock, skewed by the trees'
# difference, whose hold is repaired with delay cells. The plan (Clock trees)
# allows two sg13g2_dlygate4sd3_1 a crossing endpoint, which bounds scan_clk's
# spread over every top flop, lockup latch, SRAM and bank clock pin.
set spread_limits {slow 1.3 fast 0.55}
if {$level eq "tsr_top" && $mode eq "shift"} {
  lappend lines "spread of scan_clk over all top sinks"
  foreach corner $corners {
    set entries {}
    foreach root $roots_found {
      if {[dict exists $groups [list $root $corner all]]} {
        lappend entries {*}[dict get $groups [list $root $corner all]]
      }
    }
    if {![llength $entries]} {
      lappend failures "no top sink for the spread at $corner"
      continue
    }
    lassign [figures $entries] count minimum mean maximum earliest latest
    set spread [expr {$maximum - $minimum}]
    lappend lines [format "%-22s %-9s %-6s %-16s %6d %7.3f %7.3f %7.3f %7.3f" \
      "all trees" scan_clk $corner all $count $minimum $mean $maximum $spread]
    lappend lines "  earliest $earliest, latest $latest"
    if {![dict exists $spread_limits $corner]} {
      lappend notes "no spread limit at $corner, not judged"
    } elseif {$spread > [dict get $spread_limits $corner]} {
      lappend failures [format "spread of scan_clk over the top trees at %s is %.3f ns, over %.2f ns (earliest %s, latest %s)" \
        $corner $spread [dict get $spread_limits $corner] $earliest $latest]
    }
  }
}

if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] clock sinks see no clock, first [lindex $unclocked 0]"
}
if {![dict size $groups]} {
  lappend failures "no clock sink found"
}

# FLAT INSERTION TO BANK FLOPS
# The top's arrival at each bank's clock pin plus the bank's own latest
# arrival, as the bank's report of the same mode gives it.
if {$level eq "tsr_top"} {
  set bank_report $::env(BANK_CLOCK_DIR)/clock_$mode.txt
  set bank_insertion [dict create]
  if {[file readable $bank_report]} {
    set file [open $bank_report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^insertion clk_dsp (\S+) (\S+)$} $line -> corner value]} {
        dict set bank_insertion $corner $value
      }
    }
    close $file
  }
  lappend lines "flat insertion to bank flops[expr {$judge_insertion ? "" : " (information only in $mode)"}],\
 bank figures from $bank_report"
  lappend lines [format "%-22s %-6s %9s %9s %9s" bank corner "top" "bank" "flat"]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsr_bank"} {
      lappend banks [$inst getName]
    }
  }
  if {![llength $banks]} {
    lappend failures "no bank instance at the top"
  }
  foreach inst [lsort $banks] {
    set pin [sta::find_pin "$inst/clk_dsp"]
    set arrivals [sink_arrivals $pin]
    foreach corner $corners {
      if {![dict exists $arrivals $corner] || ![dict exists $bank_insertion $corner]} {
        lappend failures "no flat insertion for $inst at $corner"
        continue
      }
      set top [lindex [dict get $arrivals $corner] 0]
      set flat [expr {$top + [dict get $bank_insertion $corner]}]
      lappend lines [format "%-22s %-6s %9.3f %9.3f %9.3f" $inst $corner $top [dict get $bank_insertion $corner] $flat]
      if {$flat > $flat_limit} {
        set message [format "flat insertion to the flops of %s at %s is %.3f ns, over %.1f ns" \
          $inst $corner $flat $flat_limit]
        if {$judge_insertion} {
          lappend failures $message
        } else {
          lappend notes "$message, not judged in $mode"
        }
      }
    }
  }
}

# VERDICT
# The bank's figures also go to the report file for the top's flat figure.
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/clock_$mode.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
if {$level eq "tsr_bank"} {
  dict for {root corners_of} $insertion {
    dict for {corner value} $corners_of {
      puts $report [format "insertion %s %s %.4f" $root $corner $value]
    }
  }
}
foreach note $notes {
  puts "information: $note"
  puts $report "information: $note"
}
foreach failure $failures {
  puts "FAIL: $failure"
  puts $report "FAIL: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "$verdict: clock report of $level in $mode"
puts $report "$verdict: clock report of $level in $mode"
close $report
if {[llength $failures]} {
  exit 1
}
