set level $::env(DESIGN_NAME)
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : ""}]
if {$stage eq ""} {
  error "no complete stage database of $level (6_final, 5_route or 4_cts)"
}
set project [file dirname [file dirname [file normalize [info script]]]]
set odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$::env(RESULTS_DIR)/$stage.odb"}]
set sdc "$project/constraints/$level.func.sdc"
if {[info exists ::env(CLOCK_PAIRS_SDC)] && $::env(CLOCK_PAIRS_SDC) ne ""} {
  set sdc [file normalize $::env(CLOCK_PAIRS_SDC)]
}
set path_limit 1000000
set failures {}
set notes {}

# DATABASE
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Parasitics move only the slack, never the count. A routed stage is
# extracted as the hold buffer report extracts it.
if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
  }
  set parasitics "6_final_<corner>.spef"
} elseif {[string match 5_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $::env(REPORTS_DIR)
  set spef $::env(REPORTS_DIR)/clock_pairs.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing"
} elseif {[regexp {^[12]_} $stage]} {
  set parasitics "no parasitics before placement"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# CONSTRAINTS
# The flow's configuration sets SCAN_PINS_FREE for the repairs. It is cleared
# here, so that functional mode holds scan_mode and scan_en at 0.
unset -nocomplain ::env(SCAN_PINS_FREE)

# Before the tree step the clocks stay ideal, as the flow times them there.
# Propagated through the unbuffered clock nets of a placed database, they
# gave slacks near -100 ns.
set tree_built [regexp {^[4-6]_} $stage]
set ::clock_tree_built $tree_built
set clocks {}
if {![file readable $sdc]} {
  lappend failures "no SDC at $sdc"
} elseif {[catch {read_sdc $sdc} message]} {
  lappend failures "reading $sdc stopped: $message"
} else {
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {![llength $clocks]} {
    lappend failures "$sdc defines no clock"
  }
}

# Full timing update
if {[llength $clocks]} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# SEARCHES
proc timed_ends {delay count args} {
  return [find_timing_paths {*}$args -path_delay $delay -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
}

proc end_slack {end} {
  return [sta::time_sta_ui [$end slack]]
}

proc launch_clock {end} {
  set clock [get_property $end startpoint_clock]
  return [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
}

# BOUNDS
# Under a max_delay with -ignore_clock_latency the required time is the
# value less the check's margin. The launch and capture edges of a check
# between clock edges are read from one path report for each pair of edges,
# because the interface gives no edge times.
sta::set_report_path_digits 3
set edge_relations [dict create]

proc number {value} {
  return [regsub {0$} [format %.3f $value] ""]
}

proc end_bound {end} {
  global edge_relations
  if {[$end is_path_delay]} {
    return "max_delay [number [sta::time_sta_ui [expr {[$end data_required_time] + [$end margin]}]]] ns"
  }
  set key ""
  if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> clock mark] && [$end target_clk_edge] ne "NULL"} {
    set key [list $clock $mark [get_name [[$end target_clk_edge] clock]] [[$end target_clk_edge] transition]]
    if {[dict exists $edge_relations $key]} {
      return [dict get $edge_relations $key]
    }
  }
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set edges [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
  if {[llength $edges] != 4} {
    return "unknown"
  }
  set bound "clock edges, [number [expr {[lindex $edges 3] - [lindex $edges 1]}]] ns"
  if {$key ne ""} {
    dict set edge_relations $key $bound
  }
  return $bound
}

# CLOCK PAIRS
# Each pair is counted from its own search of up to a million paths a group,
# and the count is checked two ways. A search of one path a group must find
# paths exactly where the count does, and only endpoints of the count. The
# endpoints that a search of each capture clock alone finds must be exactly
# those of its pairs.
set rows [dict create]
set hold_ends [dict create]
set pair_pins [dict create]
set launched [dict create]
set captured [dict create]
foreach launch $clocks {
  foreach capture $clocks {
    # Full count
    set pair [list $launch $capture]
    set ends [timed_ends max $path_limit -from [get_clocks $launch] -to [get_clocks $capture]]
    if {[llength $ends] >= $path_limit} {
      lappend failures "$launch to $capture: [llength $ends] paths reach the search's limit of $path_limit, so the count may be cut short"
    }
    set pins [dict create]
    set worst ""
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      set bound [end_bound $end]
      set slack [end_slack $end]
      dict set pins $pin 1
      dict set rows $pair $bound pins $pin 1
      if {![dict exists $rows $pair $bound slack] || $slack < [dict get $rows $pair $bound slack]} {
        dict set rows $pair $bound slack $slack
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    dict set pair_pins $pair $pins
    if {[dict size $pins]} {
      dict incr launched $launch [dict size $pins]
      dict incr captured $capture [dict size $pins]
    }

    # One path a group
    # Under a max_delay with -ignore_clock_latency, this search need not
    # return the worst path (8.00 ns against 6.61 ns from hclk to clk_dsp at
    # the floorplan), so its slack may only be the same or better.
    set first [timed_ends max 1 -from [get_clocks $launch] -to [get_clocks $capture]]
    if {([llength $first] > 0) != ([llength $ends] > 0)} {
      lappend failures "$launch to $capture: the search of one path a group finds [llength $first] paths against [llength $ends] in the full count"
    }
    foreach end $first {
      set pin [get_full_name [$end pin]]
      if {![dict exists $pins $pin]} {
        lappend failures "$launch to $capture: $pin, found by the search of one path a group, is missing from the full count"
      } elseif {[end_slack $end] < $worst - 1e-6} {
        lappend failures [format "%s to %s: slack %.3f ns at %s in the search of one path a group, worse than %.3f ns in the full count" \
          $launch $capture [end_slack $end] $pin $worst]
      }
    }

    # Hold checks
    set holds [dict create]
    foreach end [timed_ends min $path_limit -from [get_clocks $launch] -to [get_clocks $capture]] {
      dict set holds [get_full_name [$end pin]] 1
    }
    dict set hold_ends $pair $holds
  }
}

# Each capture clock alone
foreach capture $clocks {
  set ends [timed_ends max $path_limit -to [get_clocks $capture]]
  set all_pins [dict create]
  set missing {}
  set unclocked [dict create]
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    dict set all_pins $pin 1
    set launch [launch_clock $end]
    if {$launch eq ""} {
      dict set unclocked $pin 1
    } elseif {$launch ni $clocks} {
      lappend failures "$pin is launched by $launch, which is not a clock of $sdc"
    } elseif {![dict exists $pair_pins [list $launch $capture] $pin]} {
      lappend missing "$launch $pin"
    }
  }
  if {[llength $missing]} {
    lappend failures "[llength $missing] endpoints of $capture are missing from their pair's count, first [lindex $missing 0]"
  }
  foreach launch $clocks {
    set extra {}
    foreach pin [dict keys [dict get $pair_pins [list $launch $capture]]] {
      if {![dict exists $all_pins $pin]} {
        lappend extra $pin
      }
    }
    if {[llength $extra]} {
      lappend failures "[llength $extra] endpoints of $launch to $capture are not found from $capture alone, first [lindex $extra 0]"
    }
  }
  if {[dict size $unclocked]} {
    lappend notes "$capture captures [dict size $unclocked] endpoints whose worst path starts at a port without a clock"
  }
}

# Clocks without paths
foreach clock $clocks {
  if {![dict exists $launched $clock]} {
    lappend failures "$clock launches no timed path"
  }
  if {![dict exists $captured $clock]} {
    lappend failures "$clock captures no timed path"
  }
}

# TABLE
# Every crossing between two clocks must be bounded by a max_delay exception.
# A path timed between the clocks' edges is timed as if they were related.
set lines {}
lappend lines "timed paths by clock pair of $level in $odb, $parasitics, [expr {$tree_built ? "propagated" : "ideal"}] clocks, $sdc"
lappend lines [format "%-10s %-10s %9s  %-24s %9s %11s" launch capture endpoints bound hold "worst slack"]
foreach launch $clocks {
  foreach capture $clocks {
    set pair [list $launch $capture]
    set holds [dict get $hold_ends $pair]
    if {![dict exists $rows $pair]} {
      lappend lines [format "%-10s %-10s %9d  %-24s %9d %11s" $launch $capture 0 - 0 -]
      dict set rows $pair {}
    }
    foreach bound [lsort [dict keys [dict get $rows $pair]]] {
      set pins [dict get $rows $pair $bound pins]
      set held 0
      foreach pin [dict keys $pins] {
        if {[dict exists $holds $pin]} {
          incr held
        }
      }
      lappend lines [format "%-10s %-10s %9d  %-24s %9d %11.3f" $launch $capture [dict size $pins] $bound $held \
        [dict get $rows $pair $bound slack]]
      if {$bound eq "unknown"} {
        lappend failures "$launch to $capture: the bound of [dict size $pins] endpoints is not found in their path reports"
      } elseif {$launch ne $capture && [string match "clock edges*" $bound]} {
        lappend failures "$launch to $capture: [dict size $pins] endpoints are timed by $bound, not bounded by a max_delay"
      }
    }
    set hold_only 0
    foreach pin [dict keys $holds] {
      if {![dict exists $pair_pins $pair $pin]} {
        incr hold_only
      }
    }
    # Hold checks without a setup path
    if {$hold_only} {
      lappend lines [format "%-10s %-10s %9d  %-24s %9d %11s" $launch $capture 0 "hold check only" $hold_only -]
    }
  }
}
lappend lines "hold: endpoints that also have a hold check from the launch clock"

# VERDICT
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/clock_pairs.txt w]
foreach line $lines {
  puts $line
  puts $report $line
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
puts "$verdict: clock pairs of $level"
puts $report "$verdict: clock pairs of $level"
close $report
if {[llength $failures]} {
  exit 1
}
