# EDIT PROCEDURES
# Shared by the tree step and the routed ECO's passes.

# Clock arrival of a pin at the slow corner, in ns. The search only reads
# arrivals, so timing is brought up to date first.
proc clock_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow .*\(clock prop\)} [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e9}]
      break
    }
  }
  $paths finish
  return $arrival
}

# A buffer of its own at a memory clock pin, fed from a net of its tree. Its
# net keeps the tree's name at the end, which the later passes read.
proc memory_driver {iterm input name tree} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set output [odb::dbNet_create $block "${name}_$tree"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $output
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Slow clock arrivals of the flops on each tree, by the tree's name at the
# end of their clock nets
proc tree_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
    if {![regexp {_([a-z]+_clk)$} [[[$inst findITerm CLK] getNet] getName] -> tree]} continue
    set arrival [clock_arrival "[$inst getName]/CLK"]
    if {$arrival ne ""} {
      dict lappend arrivals $tree $arrival
    }
  }
  return $arrivals
}

# Mean slow clock arrival of the flops on each tree
proc tree_means {} {
  return [dict map {tree times} [tree_arrivals] {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# Latest slow clock arrival of the flops on each tree
proc tree_latest {} {
  return [dict map {tree times} [tree_arrivals] {tcl::mathfunc::max {*}$times}]
}

# One level up the tree for a clock pin's driver of its own (clkpin_*,
# memclk_*, bankclk_*), which stays at the pin: its input takes the input net
# of the buffer that drives its feed. That buffer must be one of the tree's
# clkbuf_* cells and the net above must have room under the fanout limit of
# 8. A far leaf's repeater (clkfar_*) is not climbed: in R20t the write clock
# of g_mem[3] took its feed from the first repeater of a chain, whose output
# then drove the pin's wire as well, and the flops of the far leaf at the
# chain's end came 0.14 ns later, over the 0.6 ns skew limit. Returns
# {up FEED ABOVE}, with the feed left behind for an undo, or {stop REASON}.
proc climb_driver {driver} {
  set feed [[$driver findITerm A] getNet]
  set source [$feed getFirstOutput]
  if {$source eq "NULL" || $source eq ""} {
    return [list stop "[$feed getName] has no driving cell"]
  }
  set above [$source getInst]
  if {[string match clkfar_* [$above getName]]} {
    return [list stop "[$feed getName] is driven by [$above getName], a far leaf's repeater"]
  }
  if {![string match clkbuf_* [$above getName]]} {
    return [list stop "[$feed getName] is driven by [$above getName], not a tree buffer"]
  }
  set up [[$above findITerm A] getNet]
  if {[llength [$up getITerms]] > 8} {
    return [list stop "[$up getName] above [$above getName] is full"]
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $up
  return [list up $feed $up]
}

# A removed buffer's loads join its input net, or, where only its output
# net carries a port, its driver and other loads join that net
proc bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set keep $input
  set drop $output
  if {[llength [$output getBTerms]] && ![llength [$input getBTerms]]} {
    set keep $output
    set drop $input
  }
  set moved {}
  foreach iterm [$drop getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend moved $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $keep
  }
  odb::dbNet_destroy $drop
  lappend ::eco_nets $keep
  return [llength $moved]
}
