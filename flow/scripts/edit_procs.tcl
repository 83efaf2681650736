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

# Mean slow clock arrival of the flops on each tree, by the tree's name at
# the end of their clock nets
proc tree_means {} {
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
  return [dict map {tree times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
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
