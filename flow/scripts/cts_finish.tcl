set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each memory or bank clock pin joins the nearest leaf net of its own clock's
# tree that has a load to spare, so that it sees the clock with the flops
# around it. A leaf net here is one driven by a tree buffer and loading at
# least one flop, reached from the original clock net through buffers only
# (never through a gate or inverter).
source [file join [file dirname [info script]] edit_procs.tcl]

proc tree_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master]} {
        # Dummy loads that balance the tree drive no net
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match sg13g2_sdfrbp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops > 0 && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {}
}

proc leaf_input {leaf_net} {
  return [[[[$leaf_net getFirstOutput] getInst] findITerm A] getNet]
}

# A pin farther than the leaf-wire limit from every leaf with room gets a
# buffer of its own at the pin, fed from the nearest leaf's input net, one
# level up the tree. Hung on a leaf up to 2 mm away (R14, R15), the clk_fe
# write clocks were late through the whole hold repair, and the routed ECO
# gave them these drivers only after it. Where that input net is full, the
# pin shares the nearest such buffer of its tree within the limit, or else
# takes the next leaf's input net.
set leaf_wire_limit [ord::microns_to_dbu 400]
set pin_drivers 0
set own_drivers {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    lassign [[$block findInst $inst_name] getLocation] pin_x pin_y
  }
  set leaves {}
  foreach net [tree_leaf_nets [$block findNet $net_name]] {
    # The kit's fanout limit of 8 holds for clock buffers too
    if {[llength [$net getITerms]] > 8} continue
    lassign [net_driver_xy $net] x y
    lappend leaves [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  if {![llength $leaves]} {
    error "no leaf net of $net_name for $inst_name/$pin_name"
  }
  set leaves [lsort -integer -index 0 $leaves]
  lassign [lindex $leaves 0] distance best
  if {$distance <= $leaf_wire_limit} {
    $iterm connect $best
    puts "Macro clock $inst_name/$pin_name on [$best getName], [format %.1f [ord::dbu_to_microns $distance]] um from its buffer"
    continue
  }

  set tree clk
  regexp {_([a-z]+_clk)$} [$best getName] -> tree
  set shared ""
  if {[llength [[leaf_input $best] getITerms]] > 8 && [dict exists $own_drivers $tree]} {
    set nearest $leaf_wire_limit
    foreach driver [dict get $own_drivers $tree] {
      lassign [net_driver_xy $driver] x y
      set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$span <= $nearest && [llength [$driver getITerms]] <= 8} {
        set shared $driver
        set nearest $span
      }
    }
  }
  if {$shared ne ""} {
    $iterm connect $shared
    puts "Macro clock $inst_name/$pin_name shares [$shared getName], [format %.1f [ord::dbu_to_microns $nearest]] um away"
    continue
  }
  set input ""
  foreach leaf $leaves {
    set candidate [leaf_input [lindex $leaf 1]]
    if {[llength [$candidate getITerms]] <= 8} {
      set input $candidate
      set distance [lindex $leaf 0]
      break
    }
  }
  if {$input eq ""} {
    error "no leaf of $net_name with room above it for $inst_name/$pin_name"
  }
  set output [memory_driver $iterm $input clkpin_$pin_drivers $tree]
  dict lappend own_drivers $tree $output
  incr pin_drivers
  puts "Macro clock $inst_name/$pin_name [format %.1f [ord::dbu_to_microns $distance]] um from its nearest leaf:\
    [$output getName] from [$input getName]"
}
puts "Macro clock pins on drivers of their own: $pin_drivers"

# TREE BALANCE AT THE TOP
# The top's four trees start at their scan multiplexers. A tree whose mean
# arrival at its rising-edge flops is short of TREE_INSERTION_NS at the slow
# corner gets buffers between its multiplexer and its tree.
proc tree_latency {root_inst} {
  set scene [sta::find_scene slow]
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
    lassign [clock_root $inst CLK] root inverted
    if {$root ne $root_inst || $inverted} continue
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL"} {
      error "no timing pin for [$inst getName]/CLK"
    }
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      # Clock arrivals only: scan_mode reaches the pin as unclocked data too
      if {[regexp {^\S+ slow .*\(clock prop\)} [$path tag]]} {
        set total [expr {$total + [$path arrival]}]
        incr count
        break
      }
    }
    $paths finish
  }
  if {$count == 0} {
    error "no rising-edge flop on the tree of $root_inst"
  }
  return [expr {$total / $count * 1e9}]
}

# Mean slow arrival of the rising-edge clk_dsp flops below each of the two
# taps (cts_prepare.tcl), in that order
proc tap_means {taps} {
  sta::worst_slack_cmd max
  set sums [lrepeat [llength $taps] 0.0]
  set counts [lrepeat [llength $taps] 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
    lassign [clock_root $inst CLK] root inverted
    if {$root ne "u_clock_mux_dsp.u_cell" || $inverted} continue
    set side -1
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $side < 0} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set side [lsearch -exact $taps [[$driver getInst] getName]]
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {$side < 0} continue
    set vertex [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow .*\(clock prop\)} [$path tag]]} {
        lset sums $side [expr {[lindex $sums $side] + [$path arrival] * 1e9}]
        lset counts $side [expr {[lindex $counts $side] + 1}]
        break
      }
    }
    $paths finish
  }
  set means {}
  foreach sum $sums count $counts {
    lappend means [expr {$count > 0 ? $sum / $count : 0.0}]
  }
  return $means
}

proc add_root_pad {mux master index} {
  set block [ord::get_db_block]
  set root_net [[$mux findITerm X] getNet]
  set name "clkpad_${index}_[$root_net getName]"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $net
  lassign [$mux getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

if {[info exists ::env(TREE_INSERTION_NS)]} {
  source [file join [file dirname [info script]] scan_procs.tcl]
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # FAR LEAVES
  # The tree builder splits each level by sink count, so the few registers at
  # the western banks' pins hang on branch points over a millimetre east of
  # them, and those unbuffered wires make them the latest sinks. A leaf buffer
  # more than 0.15 ns later than its tree's median and far from its driver is
  # fed through repeaters every 600 um along that way.
  set far_step [ord::microns_to_dbu 600]
  set repeater_master [odb::dbDatabase_findMaster [ord::get_db] sg13g2_buf_16]
  sta::worst_slack_cmd max
  set leaf_arrivals {}
  foreach leaf [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$leaf getName] -> tree]} continue
    set vertex [lindex [[sta::find_pin "[$leaf getName]/X"] vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow .*\(clock prop\)} [$path tag]]} {
        dict lappend leaf_arrivals $tree [list $leaf [expr {[$path arrival] * 1e9}]]
        break
      }
    }
    $paths finish
  }
  set far 0
  dict for {tree leaves} $leaf_arrivals {
    set sorted [lsort -real -index 1 $leaves]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
    foreach entry $leaves {
      lassign $entry leaf arrival
      if {$arrival < $median + 0.15} continue
      set input [[$leaf findITerm A] getNet]
      set driver [[$input getFirstOutput] getInst]
      lassign [$driver getLocation] x0 y0
      lassign [$leaf getLocation] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance < $far_step} continue
      set stages [expr {int(ceil(double($distance) / $far_step))}]
      set net [[$driver findITerm A] getNet]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set name "clkfar_${far}_$stage"
        set repeater [odb::dbInst_create $block $repeater_master $name]
        set output [odb::dbNet_create $block "${name}_out"]
        $output setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $output
        set fraction [expr {double($stage) / $stages}]
        $repeater setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
        $repeater setPlacementStatus PLACED
        set net $output
      }
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $net
      puts "Far leaf [$leaf getName]: [format %.2f [expr {$arrival - $median}]] ns late,\
        [format %.0f [ord::dbu_to_microns $distance]] um from [$driver getName], $stages repeaters"
      incr far
    }
  }

  # FAR SINKS
  # The repeaters take the far leaves off their branch buffer, and a register
  # that the tree builder had hung on that buffer itself then stays alone at
  # its end, 807 um away in R16. Every sink over the leaf-wire limit from its
  # driver gets a copy of that driver beside it, fed from the driver's input
  # net so that it keeps its level in the tree, and the copy takes the net's
  # other sinks within the limit of it. Where that input net is full, the
  # copy hangs on the sink's own net, one level lower.
  set far_sinks 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set source [$net getFirstOutput]
    if {$source eq "NULL"} continue
    set driver [$source getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    lassign [lrange [$source getAvgXY] 1 2] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(sg13g2_sdfrbp|sg13g2_dlhrq|RM_IHPSG13_|tsr_bank)} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_wire_limit} {
        lappend far [list $iterm $x $y]
      }
    }
    if {![llength $far]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {[llength $far] == $loads} {
      # Every load is far: the driver itself moves to the first of them
      lassign [lindex $far 0] first driver_x driver_y
      $driver setLocation $driver_x $driver_y
      puts "Far sink [[$first getInst] getName]: [$driver getName] moved beside it"
      incr far_sinks
      set remaining {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_wire_limit} {
          lappend remaining $entry
        }
      }
      set far $remaining
    }
    set tree clk
    regexp {_([a-z]+_clk)$} [$net getName] -> tree
    set input [[$driver findITerm A] getNet]
    while {[llength $far]} {
      lassign [lindex $far 0] first first_x first_y
      set feed [expr {[llength [$input getITerms]] <= 8 ? $input : $net}]
      set name "clkfar_sink_$far_sinks"
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      set output [odb::dbNet_create $block "${name}_$tree"]
      $output setSigType CLOCK
      [$copy findITerm A] connect $feed
      [$copy findITerm X] connect $output
      $copy setLocation $first_x $first_y
      $copy setPlacementStatus PLACED
      set rest {}
      set moved 0
      foreach entry $far {
        lassign $entry iterm x y
        if {$moved < 8 && abs($x - $first_x) + abs($y - $first_y) <= $leaf_wire_limit} {
          $iterm disconnect
          $iterm connect $output
          incr moved
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      puts "Far sink [[$first getInst] getName]: $moved sinks on $name from [$feed getName],\
        [format %.0f [ord::dbu_to_microns [expr {abs($first_x - $driver_x) + abs($first_y - $driver_y)}]]] um from [$driver getName]"
      incr far_sinks
    }
  }

  if {$far > 0 || $far_sinks > 0} {
    detailed_placement
    estimate_parasitics -placement
  }

  # WESTERN BALANCE
  # Buffers ahead of the earlier of clk_dsp's two taps until the mean
  # arrivals below them are within 0.05 ns, or until the other tap becomes
  # the earlier one, since a buffer here is worth about 0.13 ns.
  if {[llength $::west_taps] == 2} {
    set pad_master [odb::dbDatabase_findMaster [ord::get_db] sg13g2_buf_4]
    set first_early ""
    for {set pads 0} {$pads < 20} {incr pads} {
      set means [tap_means $::west_taps]
      puts "clk_dsp taps [join $::west_taps {, }]: [format {%.3f, %.3f} {*}$means] ns"
      set early [expr {[lindex $means 0] < [lindex $means 1] ? 0 : 1}]
      if {$first_early eq ""} {
        set first_early $early
      }
      if {abs([lindex $means 0] - [lindex $means 1]) < 0.05 || $early != $first_early} break
      set tap [$block findInst [lindex $::west_taps $early]]
      set input [[$tap findITerm A] getNet]
      set name "clkpad_tap_$pads"
      set pad [odb::dbInst_create $block $pad_master $name]
      set output [odb::dbNet_create $block "${name}_out"]
      $output setSigType CLOCK
      [$tap findITerm A] disconnect
      [$pad findITerm A] connect $input
      [$pad findITerm X] connect $output
      [$tap findITerm A] connect $output
      $pad setLocation {*}[$tap getLocation]
      $pad setPlacementStatus PLACED
      estimate_parasitics -placement
    }
  }

  # ROOT PADS
  set pad_master [odb::dbDatabase_findMaster [ord::get_db] sg13g2_buf_4]
  set muxes {}
  set target $::env(TREE_INSERTION_NS)
  foreach mux [$block getInsts] {
    if {![string match *u_clock_mux_* [$mux getName]] || ![string match sg13g2_mux2* [[$mux getMaster] getName]]} continue
    set latency [tree_latency [$mux getName]]
    puts "Tree at [$mux getName]: [format %.3f $latency] ns"
    lappend muxes $mux
    set target [expr {max($target, $latency)}]
  }

  # A tree deeper than the target sets it for the others, so that in shift
  # every flop sees scan_clk at one time. The first buffer measures the step,
  # the rest of the estimate goes in at once, and single buffers finish. The
  # step is taken as 0.1 ns at least: the first buffer also unloads the
  # multiplexer, and clk_dsp's first one measured 0.02 ns.
  foreach mux $muxes {
    set latency [tree_latency [$mux getName]]
    set pads 0
    while {$latency < $target - 0.05 && $pads < 40} {
      set count 1
      if {$pads == 1} {
        set count [expr {max(1, int(($target - 0.05 - $latency) / $step) - 1)}]
      }
      for {set index 0} {$index < $count} {incr index} {
        add_root_pad $mux $pad_master $pads
        incr pads
      }
      estimate_parasitics -placement
      set previous $latency
      set latency [tree_latency [$mux getName]]
      set step [expr {max(0.1, ($latency - $previous) / $count)}]
    }
    puts "Tree at [$mux getName]: [format %.3f $latency] ns after $pads root buffers"
  }

  # LATE MEMORY AND BANK CLOCK PINS
  # A memory's read data leaves at its clock pin's arrival, and a pin on a
  # crowded leaf clocked it 0.4 ns after the flops that capture the data
  # (R10f). A pin that does not lead its tree's mean flop by 0.1 ns is fed
  # one level further up the tree at a time: a pin on a leaf gets a driver of
  # its own from the leaf's input net, and a pin that has one takes its
  # driver's feed from the net above (climb_driver), and says why where it
  # stops (R19's g_mem[3] write clock stopped below a far leaf's repeaters
  # without a word). The lead covers the routed feed wires, which came
  # 0.06 ns (R16, 280 um) to 0.12 ns (R18, 1 mm) later against the mean than
  # these estimates, and stays inside the plan's 0.3 ns. A bank's clock pin
  # climbs in the same way while it is over 0.15 ns after the mean: R19's
  # u_bank1 pin, on a driver of its own fed over 1 mm, came 0.49 ns after the
  # earliest clk_dsp flop once routed. A step that gains nothing is taken
  # back, and so is one that brings the pin more than 0.5 ns before the
  # tree's latest flop, since the skew limit of 0.6 ns counts the memory and
  # bank pins: in R19 a write clock that climbed two levels came 0.686 ns
  # before the latest clk_fe flop.
  set means [tree_means]
  set latest [tree_latest]
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master]} {
      set lead 0.1
    } elseif {$master eq "tsr_bank"} {
      set lead -0.15
    } else {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set previous ""
    set undo {}
    for {set step 0} {$step < 6} {incr step} {
      estimate_parasitics -placement
      set net [$iterm getNet]
      if {![regexp {_([a-z]+_clk)$} [$net getName] -> tree] || ![dict exists $means $tree]} break
      set mean [dict get $means $tree]
      set floor [expr {[dict get $latest $tree] - 0.5}]
      set arrival [clock_arrival "$inst_name/$pin_name"]
      if {$arrival eq ""} {
        error "no clock arrival at $inst_name/$pin_name"
      }
      if {$previous ne "" && ($arrival >= $previous - 0.01 || $arrival < $floor)} {
        lassign $undo driver feed
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $feed
        set why [expr {$arrival < $floor ? [format "under the floor of %.3f ns" $floor] : "no gain"}]
        puts [format "Clock pin %s/%s: %.3f ns one level up, %s, back on %s at %.3f ns" $inst_name $pin_name \
          $arrival $why [$feed getName] $previous]
        break
      }
      if {$arrival <= $mean - $lead} {
        if {$step > 0} {
          puts [format "Clock pin %s/%s at %.3f ns on %s" $inst_name $pin_name $arrival [$net getName]]
        }
        break
      }
      set driver [[$net getFirstOutput] getInst]
      if {![string match clkpin_* [$driver getName]]} {
        set input [leaf_input $net]
        if {[llength [$input getITerms]] > 8} {
          puts "Clock pin $inst_name/$pin_name left on [$net getName]: [$input getName] is full"
          break
        }
        set output [memory_driver $iterm $input clkpin_$pin_drivers $tree]
        incr pin_drivers
        set undo {}
        set previous ""
        puts [format "Clock pin %s/%s at %.3f ns, tree mean %.3f ns: %s from %s" $inst_name $pin_name \
          $arrival $mean [$output getName] [$input getName]]
        continue
      }
      lassign [climb_driver $driver] result feed up
      if {$result ne "up"} {
        puts [format "Clock pin %s/%s left at %.3f ns, tree mean %.3f ns: %s" $inst_name $pin_name $arrival $mean $feed]
        break
      }
      set undo [list $driver $feed]
      set previous $arrival
      puts [format "Clock pin %s/%s at %.3f ns, tree mean %.3f ns: %s up from %s to %s" $inst_name $pin_name \
        $arrival $mean [$driver getName] [$feed getName] [$up getName]]
    }
  }
  detailed_placement
}

# PORT BUDGETS AFTER THE TREE
# The level's SDC places its port budgets at the mean clock arrival, which is
# known only now. ORFS has dropped SDC_FILE by this stage, so the path comes
# under its own name.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup at the slow corner and hold at both, with HOLD_SLACK_MARGIN, in
# functional mode. Shift mode follows in a session of its own
# (shift_hold.tcl), since one session cannot drop the functional clocks.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
