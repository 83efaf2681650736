# ROUTED FIXES AT THE TOP
# Edits that the routed sign-off of R10 called for, made in the first session
# of the routed ECO, which repairs nothing: the nets that the edits change
# have no extracted parasitics until they are routed, so the shift and func
# passes after it repair on a fresh extraction. Nets whose pins change are
# listed in ::eco_nets, so that they are routed again.
set block [ord::get_db_block]
set ::eco_nets {}
source [file join [file dirname [info script]] edit_procs.tcl]

# CLOCK FANOUT
# Far-leaf repeaters and the hclk tree's root left clock buffers with more
# loads than the kit's fanout limit of 8. A copy of the buffer beside it, on
# the same input, takes the eastern half of the loads. Its net keeps the
# tree's name, so that the memory clock pins on it are found below (R14 lost
# three clk_fe memory pins that way).
set split 0
set crowded 1
while {$crowded} {
  set crowded 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
      }
    }
    if {[llength $loads] <= 8} continue
    set name "clksplit_$split"
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set suffix out
    regexp {_([a-z]+_clk)$} [$net getName] -> suffix
    set output [odb::dbNet_create $block "${name}_$suffix"]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm X] connect $output
    lassign [$buffer getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set sorted [lsort -integer -index 0 $loads]
    foreach entry [lrange $sorted [expr {[llength $sorted] / 2}] end] {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $output
    }
    lappend ::eco_nets $net
    puts "Clock net [$net getName]: [llength $loads] loads, half moved to $name"
    incr split
    set crowded 1
  }
}

# SCAN CLOCK DRIVERS
# Repair buffered scan_clk to the four tree multiplexers with sg13g2_buf_1
# cells, one of them driving 331 fF. Every buffer between the port and the
# multiplexers becomes an sg13g2_buf_8.
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set pending [list [[$block findBTerm scan_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} {
      puts "Scan clock buffer [$inst getName]: [[$inst getMaster] getName] to sg13g2_buf_8"
      $inst swapMaster $strong
    }
    lappend pending [[$inst findITerm X] getNet]
  }
}

# Each multiplexer then gets an sg13g2_buf_8 of its own, placed at the last
# buffer, so that every long branch has one load and the diodes that antenna
# repair hangs on it. With nine diodes beside the four multiplexers on one
# net in R16, the func pass split that net for fanout with sg13g2_buf_1 cells
# after the shift pass had repaired hold, which moved the trees 0.25 ns apart
# in shift and left shift hold at +0.068 ns.
set scan_drivers {}
foreach mux [$block getInsts] {
  if {![string match *u_clock_mux_*.u_cell [$mux getName]]} continue
  set pin [$mux findITerm A1]
  set net [$pin getNet]
  set name "scanclk_[llength $scan_drivers]"
  set buffer [odb::dbInst_create $block $strong $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $pin disconnect
  $pin connect $output
  set driver [$net getFirstOutput]
  $buffer setLocation {*}[expr {$driver eq "NULL" ? [$mux getLocation] : [[$driver getInst] getLocation]}]
  $buffer setPlacementStatus PLACED
  lappend ::eco_nets $net $output
  lappend scan_drivers [list $mux $output $net]
  puts "Scan clock at [$mux getName] from $name"
}

# Diodes on the shared net follow the branch of the nearest multiplexer
foreach entry $scan_drivers {
  set net [lindex $entry 2]
  foreach iterm [$net getITerms] {
    set diode [$iterm getInst]
    if {[[$diode getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$diode getLocation] x y
    set nearest ""
    foreach branch $scan_drivers {
      lassign [[lindex $branch 0] getLocation] mux_x mux_y
      set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [lindex $branch 1]
        set best $distance
      }
    }
    $iterm disconnect
    $iterm connect $nearest
    puts "Scan clock diode [$diode getName] on [$nearest getName]"
  }
}

# PORT HOLD CELLS
# The shift-mode ECO delayed functional inputs to reach its hold margin in
# shift, where their hold has more than the margin's room left, and broke
# functional setup. A delay cell right behind an input port goes where it
# leaves functional setup negative.
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {[llength [$input getBTerms]] == 0} continue
  set slack [get_property [get_pins "[$inst getName]/X"] slack_max]
  if {$slack >= 0.0} continue
  puts "Port delay cell [$inst getName] on [$input getName]: setup [format %.3f $slack] ns, removed"
  bypass $inst
}

# LATE CLOCK SINKS
# The registers at the western banks' pins stayed up to 0.7 ns behind the
# earliest clk_dsp flops, behind their repeaters' leaf buffers. Where a leaf
# fed by a repeater clocks its sinks more than 0.5 ns after the tree's first
# flop, the repeater drives the sinks itself and the leaf buffer goes.
sta::worst_slack_cmd max
set earliest ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![string match *dsp_clk* [$net getName]]} continue
  set arrival [clock_arrival "[$inst getName]/CLK"]
  if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
    set earliest $arrival
  }
}
foreach leaf [$block getInsts] {
  if {![string match clkbuf_leaf_*_dsp_clk [$leaf getName]]} continue
  set input [[$leaf findITerm A] getNet]
  set repeater [[$input getFirstOutput] getInst]
  if {![string match clkfar_* [$repeater getName]] || [llength [$input getITerms]] != 2} continue
  set arrival [clock_arrival "[$leaf getName]/X"]
  if {$arrival eq "" || $arrival < $earliest + 0.5} continue
  # Only where the repeater stands within the leaf-wire limit of every sink
  lassign [$repeater getLocation] repeater_x repeater_y
  set span 0
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    set span [expr {max($span, abs($x - $repeater_x) + abs($y - $repeater_y))}]
  }
  if {$span > [ord::microns_to_dbu 400]} {
    puts "Late leaf [$leaf getName] at [format %.3f $arrival] ns kept: its sinks lie up to [format %.0f [ord::dbu_to_microns $span]] um from [$repeater getName]"
    continue
  }
  set name [$leaf getName]
  set sinks [bypass $leaf]
  puts "Late leaf $name at [format %.3f $arrival] ns: $sinks sinks on [$repeater getName]"
}

# One step earlier for a late clock pin, by a driver that stays at the pin:
# a driver of its own (clkpin_*, memclk_*, bankclk_*) climbs a level, and a
# pin on a tree leaf gets a new driver NAME fed from the leaf's input net.
# Returns what was done, or an empty string where nothing could be.
proc own_driver_step {iterm leaf name} {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set leaf_net [$iterm getNet]
  if {[regexp {^(clkpin|memclk|bankclk)_} [$leaf getName]]} {
    lassign [climb_driver $leaf] result feed up
    if {$result ne "up"} {
      puts "Clock pin $pin_name left on [$leaf getName]: $feed"
      return ""
    }
    lappend ::eco_nets $feed $up
    return "[$leaf getName] up from [$feed getName] to [$up getName]"
  }
  set input [[$leaf findITerm A] getNet]
  if {[llength [$input getITerms]] > 8} {
    puts "Clock pin $pin_name left on [$leaf_net getName]: [$input getName] is full"
    return ""
  }
  set tree clk
  regexp {_([a-z]+_clk)$} [$leaf_net getName] -> tree
  set output [memory_driver $iterm $input $name $tree]
  lappend ::eco_nets $leaf_net $input $output
  return "$name from [$input getName]"
}

# With sign-off's slow parasitics (capacitance x1.12) the western bank's clock
# pin of R10f came 0.629 ns after the earliest clk_dsp flop, over the 0.6 ns
# skew limit. A bank clock pin more than 0.45 ns after that flop is fed one
# buffer earlier, by a driver that stays at the pin: a pin on a leaf gets a
# driver of its own from the leaf's input net, and a pin that has one climbs
# a level (climb_driver). Moved onto its driver's feed itself, R19's u_bank1
# pin took that net's 1,056 um wire, over the 400 um leaf-wire limit.
sta::worst_slack_cmd max
set bank_drivers 0
set pins_moved 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "tsr_bank"} continue
  set iterm [$bank findITerm clk_dsp]
  set leaf_net [$iterm getNet]
  set arrival [clock_arrival "[$bank getName]/clk_dsp"]
  if {$arrival eq "" || $arrival < $earliest + 0.45} continue
  set leaf [[$leaf_net getFirstOutput] getInst]
  if {![string match clk* [$leaf getName]]} continue
  set what [own_driver_step $iterm $leaf bankclk_$bank_drivers]
  if {$what eq ""} continue
  if {[string match bankclk_* $what]} {
    incr bank_drivers
  }
  incr pins_moved
  puts "Bank clock [$bank getName]/clk_dsp at [format %.3f $arrival] ns, earliest flop [format %.3f $earliest] ns: $what"
}

# The memories' read data leaves at the clock pin's arrival, and a memory
# hung on a crowded leaf 0.4 ns after the flops that capture its data missed
# setup. A memory clock pin more than 0.1 ns after its tree's mean flop gets
# a buffer of its own, fed from its leaf's input net and placed at the pin.
# Moved onto that net itself (R10f to R13), the pin took the net's long wire
# and its other loads: 0.54 ns of slew at slow and 0.405 at fast in R13,
# against the memory's 0.38 ns. A pin more than 400 um from its leaf buffer
# gets one too, whatever its arrival: the tree step hangs each memory pin on
# the nearest leaf of its tree, and R14's clk_fe tree had none within 2 mm
# of the eastern memories (0.626 ns of slew at slow). Where the leaf's input
# net is already at the fanout limit, a far pin joins the nearest of these
# buffers in its tree instead. Hung on the leaf's own net behind a buffer of
# its own (R14b), g_mem[3]'s write clock came 0.99 ns after the first clk_fe
# flop, over the 0.6 ns skew limit. The tree step now gives far and late
# pins their drivers, so this pass stands as a guard and counts what it moves.
set means [tree_means]
set climbed 0
set memory_drivers 0
set tree_drivers {}
set crowded_pins {}
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$sram findITerm $pin]
    set leaf_net [$iterm getNet]
    if {![regexp {_([a-z]+_clk)$} [$leaf_net getName] -> tree] || ![dict exists $means $tree]} continue
    set mean [dict get $means $tree]
    set arrival [clock_arrival "[$sram getName]/$pin"]
    if {$arrival eq ""} continue
    set leaf [[$leaf_net getFirstOutput] getInst]
    lassign [$iterm getAvgXY] found x y
    lassign [[$leaf findITerm X] getAvgXY] found leaf_x leaf_y
    set distance [ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
    if {$arrival < $mean + 0.1 && $distance <= 400} continue
    if {[regexp {^(clkpin|memclk|bankclk)_} [$leaf getName]] && $distance <= 400} {
      # A late pin on a driver of its own: the driver climbs (R19's g_mem[3]
      # write clock got a second driver on the same feed, and gained nothing)
      set what [own_driver_step $iterm $leaf ""]
      if {$what ne ""} {
        incr climbed
        puts "Memory clock [$sram getName]/$pin at [format %.3f $arrival] ns, tree mean [format %.3f $mean] ns: $what"
      }
      continue
    }
    set input [[$leaf findITerm A] getNet]
    if {[llength [$input getITerms]] > 8} {
      if {$distance > 400} {
        lappend crowded_pins [list $iterm $tree $x $y $distance]
      } else {
        puts "Memory clock [$sram getName]/$pin left on [$leaf_net getName]: [$input getName] is full"
      }
      continue
    }
    set name "memclk_$memory_drivers"
    set output [memory_driver $iterm $input $name $tree]
    lappend ::eco_nets $leaf_net $input $output
    dict lappend tree_drivers $tree [list $output $x $y]
    incr memory_drivers
    puts "Memory clock [$sram getName]/$pin at [format %.3f $arrival] ns, tree mean [format %.3f $mean] ns,\
 [format %.0f $distance] um from [$leaf getName]: $name from its input"
  }
}
set joined 0
foreach entry $crowded_pins {
  lassign $entry iterm tree x y distance
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set nearest ""
  if {[dict exists $tree_drivers $tree]} {
    foreach driver [dict get $tree_drivers $tree] {
      lassign $driver output driver_x driver_y
      set span [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      if {$span < $distance} {
        set nearest $output
        set distance $span
      }
    }
  }
  if {$nearest eq ""} {
    puts "Memory clock $pin_name left on [[$iterm getNet] getName]: its leaf's input net is full"
    continue
  }
  set leaf_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $nearest
  lappend ::eco_nets $leaf_net $nearest
  puts "Memory clock $pin_name joins [$nearest getName], [format %.0f $distance] um away"
  incr joined
}
puts "Memory clock pins moved: [expr {$memory_drivers + $joined + $climbed}] ($memory_drivers on drivers of their own, $joined joining one, $climbed climbing a level)"
puts "Bank clock pins moved: $pins_moved ($bank_drivers on drivers of their own)"

# CLOCK SPREAD
# R27's clk_rp came out of routing with its sinks from 2.379 to 3.122 ns at
# slow (0.743 ns, over the 0.6 ns skew limit, and over the 3.0 ns insertion
# limit): g_mem[0]'s read clock sat on a driver of its own fed from the
# tree's root net, 0.48 ns before the tree's mean flop; the flops of two far
# leaves and g_mem[1]'s read clock sat behind the two repeaters of a far
# leaf, up to 0.27 ns after it; and the tree's other flops reached 2.991 ns.
# clk_fe spread over 0.610 ns. The tree step judges the trees on placement
# estimates, so the routed ECO corrects a tree whose sinks (flops and memory
# pins) spread over more than 0.55 ns or reach past 2.95 ns at slow, the
# limits less 0.05 ns, in four steps:
# - a far leaf whose output comes more than 0.15 ns after the tree's mean
#   flop loses its buffer, and its repeater drives the leaf's net, where that
#   stays within the fanout limit and 400 um of every sink; otherwise the
#   first repeater of its chain climbs a level (climb_driver), which takes
#   the tree buffer that fed it out of the path of every sink behind the
#   chain;
# - a memory clock pin's driver of its own, fed by a far leaf's repeater
#   and more than 0.1 ns after the mean, goes the same way, where the pin
#   lies within 400 um of the repeater;
# - a padded tree whose latest flop, less what those steps take off, still
#   comes after 2.95 ns loses the pad next to its root buffer;
# - a memory clock pin on a driver of its own more than 0.5 ns before the
#   tree's latest flop, as those steps leave it, gets a delay cell in front
#   of that driver: the first of sg13g2_buf_2 and the sg13g2_dlygate4sd
#   cells that brings it to 0.45 ns before that flop, timed on the edited
#   netlist (the cell stands at the driver, so its nets are short).
# Each removed buffer's output net keeps its name, which ends in the tree's
# name. The result is judged by the own clock report on the final database.
proc bypass_to_output {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set moved {}
  foreach iterm [$input getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend moved $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  odb::dbNet_destroy $input
  lappend ::eco_nets $output
  return $output
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc farthest_load {net x y} {
  set span 0
  foreach iterm [input_loads $net] {
    lassign [$iterm getAvgXY] found load_x load_y
    set span [expr {max($span, abs($load_x - $x) + abs($load_y - $y))}]
  }
  return [ord::dbu_to_microns $span]
}

set flop_arrivals {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![regexp {_([a-z]+_clk)$} [$net getName] -> tree]} continue
  set arrival [clock_arrival "[$inst getName]/CLK"]
  if {$arrival ne ""} {
    dict lappend flop_arrivals $tree [list $arrival [$net getName]]
  }
}
set memory_pins {}
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$sram findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {_([a-z]+_clk)$} [$net getName] -> tree]} continue
    set arrival [clock_arrival "[$sram getName]/$pin"]
    if {$arrival ne ""} {
      dict lappend memory_pins $tree [list $arrival $iterm]
    }
  }
}
set spread_edits 0
set delay_cells 0
foreach tree [lsort [dict keys $flop_arrivals]] {
  set times {}
  foreach entry [dict get $flop_arrivals $tree] {
    lappend times [lindex $entry 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set pin_times {}
  if {[dict exists $memory_pins $tree]} {
    foreach entry [dict get $memory_pins $tree] {
      lappend pin_times [lindex $entry 0]
    }
  }
  set first [tcl::mathfunc::min {*}$times {*}$pin_times]
  set last [tcl::mathfunc::max {*}$times {*}$pin_times]
  puts "Clock spread of $tree: [format %.3f $first] to [format %.3f $last] ns, mean flop [format %.3f $mean] ns"
  if {$last - $first <= 0.55 && $last <= 2.95} continue

  # Far leaves
  set gain {}
  set climbed_heads {}
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    set output [[$leaf findITerm X] getNet]
    if {![string match *_$tree [$output getName]]} continue
    set input [[$leaf findITerm A] getNet]
    set repeater [[$input getFirstOutput] getInst]
    if {![string match clkfar_* [$repeater getName]]} continue
    set leaf_out [clock_arrival "[$leaf getName]/X"]
    set leaf_in [clock_arrival "[$leaf getName]/A"]
    if {$leaf_out eq "" || $leaf_out <= $mean + 0.15} continue
    set fanout [expr {[llength [input_loads $input]] - 1 + [llength [input_loads $output]]}]
    lassign [$repeater getLocation] repeater_x repeater_y
    set span [expr {max([farthest_load $output $repeater_x $repeater_y], [farthest_load $input $repeater_x $repeater_y])}]
    if {$fanout > 8 || $span > 400} {
      set head $repeater
      while {1} {
        set above [[[$head findITerm A] getNet] getFirstOutput]
        if {$above eq "NULL" || ![string match clkfar_* [[$above getInst] getName]]} break
        set head [$above getInst]
      }
      if {[dict exists $climbed_heads [$head getName]]} {
        dict set gain [$output getName] [dict get $climbed_heads [$head getName]]
        continue
      }
      set head_in [clock_arrival "[$head getName]/A"]
      set above [[[[$head findITerm A] getNet] getFirstOutput] getInst]
      set above_in [clock_arrival "[$above getName]/A"]
      lassign [climb_driver $head] result feed up
      if {$result ne "up"} {
        puts "Far leaf [$leaf getName] at [format %.3f $leaf_out] ns kept: [$repeater getName] would drive $fanout loads up to [format %.0f $span] um away, and [$head getName] stays: $feed"
        continue
      }
      lappend ::eco_nets $feed $up
      dict set climbed_heads [$head getName] [expr {$head_in - $above_in}]
      dict set gain [$output getName] [expr {$head_in - $above_in}]
      incr spread_edits
      puts "Far leaf [$leaf getName] at [format %.3f $leaf_out] ns, [format %.3f [expr {$leaf_out - $mean}]] ns after the mean: [$repeater getName] would drive $fanout loads up to [format %.0f $span] um away, so [$head getName] climbs from [$feed getName] to [$up getName]"
      continue
    }
    set name [$leaf getName]
    set kept [bypass_to_output $leaf]
    dict set gain [$kept getName] [expr {$leaf_out - $leaf_in}]
    incr spread_edits
    puts "Far leaf $name at [format %.3f $leaf_out] ns, [format %.3f [expr {$leaf_out - $mean}]] ns after the mean: [$repeater getName] drives [$kept getName]"
  }

  # Late memory pins behind a far leaf's repeater
  if {[dict exists $memory_pins $tree]} {
    foreach entry [dict get $memory_pins $tree] {
      lassign $entry arrival iterm
      if {$arrival <= $mean + 0.1} continue
      set net [$iterm getNet]
      set source [$net getFirstOutput]
      if {$source eq "NULL"} continue
      set driver [$source getInst]
      if {![regexp {^(clkpin|memclk)_} [$driver getName]]} continue
      set input [[$driver findITerm A] getNet]
      set repeater [[$input getFirstOutput] getInst]
      if {![string match clkfar_* [$repeater getName]]} continue
      lassign [$repeater getLocation] repeater_x repeater_y
      set span [expr {max([farthest_load $net $repeater_x $repeater_y], [farthest_load $input $repeater_x $repeater_y])}]
      set fanout [expr {[llength [input_loads $input]] - 1 + [llength [input_loads $net]]}]
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$fanout > 8 || $span > 400} {
        puts "Memory clock $pin_name at [format %.3f $arrival] ns kept on [$driver getName]: [$repeater getName] would drive $fanout loads up to [format %.0f $span] um away"
        continue
      }
      set before [clock_arrival "[$driver getName]/A"]
      set name [$driver getName]
      set kept [bypass_to_output $driver]
      dict set gain [$kept getName] [expr {$arrival - $before}]
      incr spread_edits
      puts "Memory clock $pin_name at [format %.3f $arrival] ns, [format %.3f [expr {$arrival - $mean}]] ns after the mean: $name goes, [$repeater getName] drives [$kept getName]"
    }
  }

  # Insertion: the pad next to the root buffer
  set latest 0
  foreach entry [dict get $flop_arrivals $tree] {
    lassign $entry arrival net_name
    set taken [expr {[dict exists $gain $net_name] ? [dict get $gain $net_name] : 0}]
    set latest [expr {max($latest, $arrival - $taken)}]
  }
  set pad [$block findInst clkpad_0_$tree]
  set pad_gain 0
  if {$latest > 2.95 && $pad ne "NULL"} {
    set pad_gain [expr {[clock_arrival "clkpad_0_$tree/X"] - [clock_arrival "clkpad_0_$tree/A"]}]
    set kept [bypass_to_output $pad]
    incr spread_edits
    puts "Clock pad clkpad_0_$tree removed: latest flop [format %.3f $latest] ns at slow, [format %.3f $pad_gain] ns earlier"
    set latest [expr {$latest - $pad_gain}]
  } elseif {$latest > 2.95} {
    puts "Latest flop of $tree at [format %.3f $latest] ns, and the tree has no pad"
  }

  # Early memory pins
  if {![dict exists $memory_pins $tree]} continue
  foreach entry [dict get $memory_pins $tree] {
    lassign $entry arrival iterm
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set expected [expr {$arrival - $pad_gain}]
    if {$expected >= $latest - 0.5 || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(clkpin|memclk)_} [$driver getName]]} {
      puts "Memory clock $pin_name at [format %.3f $expected] ns left on [$driver getName], not a driver of its own"
      continue
    }
    set name "clkdly_$delay_cells"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set feed [[$driver findITerm A] getNet]
    set output [odb::dbNet_create $block "${name}_$tree"]
    $output setSigType CLOCK
    [$driver findITerm A] disconnect
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $output
    [$driver findITerm A] connect $output
    lassign [$driver getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set target [expr {$latest - 0.45}]
    foreach master {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
      if {$master ne "sg13g2_buf_2"} {
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
      set now [clock_arrival $pin_name]
      if {$now >= $target} break
    }
    lappend ::eco_nets $feed $output
    incr delay_cells
    incr spread_edits
    puts "Memory clock $pin_name at [format %.3f $expected] ns, latest flop [format %.3f $latest] ns: $name ([[$cell getMaster] getName]) in front of [$driver getName], [format %.3f $now] ns"
  }
}
puts "Clock spread edits: $spread_edits ($delay_cells delay cells)"

# MEMORY READ DATA
# Long read-data nets loaded the memories' outputs with up to 71 fF against
# their 64 fF limit at sign-off. An sg13g2_buf_4 at the pin drives every
# net of a memory output longer than 150 um.
set driver_master [[ord::get_db] findMaster sg13g2_buf_4]
set read_buffers 0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < [ord::microns_to_dbu 150]} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    set name "read_buffer_$read_buffers"
    set buffer [odb::dbInst_create $block $driver_master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_nets $net
    incr read_buffers
  }
}
puts "Memory read-data buffers: $read_buffers"
