# SCAN CHAIN PROCEDURES
# Shared by the bank's and the top's stitching hooks.

# Clock of a flop or latch before the tree: the driver that roots it and
# whether an inverter stands in between
proc clock_root {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [list [$driver getName] $inverted]
    }
  }
  error "clock of [$inst getName] not traced, last at [$net getName]"
}

# Serpentine order over bands of the core: west to east in even bands, east
# to west in odd ones, bands from south to north
proc serpentine {insts band_height} {
  set entries {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    lappend entries [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# An equal share of a list for one of several chains
proc share {members chain chains} {
  set count [llength $members]
  return [lrange $members [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
}

# A net on a port, made if synthesis left the port without one
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Joins an input pin or port to a new driver net. The RTL ties scan outputs
# and the banks' scan inputs low; a tie cell left without loads is removed.
proc move_to_net {object net} {
  set old [$object getNet]
  $object disconnect
  $object connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} return
  set iterms [$old getITerms]
  if {[llength $iterms] == 1 && [string match sg13g2_tie* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $old
  } elseif {[llength $iterms] == 0} {
    odb::dbNet_destroy $old
  }
}

# A chain through its members from a net to a port. No chain may end on a
# synchronizer's first stage, because the crossing check would then fail.
proc stitch_chain {block members first_net last_port} {
  if {[string match *stage1* [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }
  set previous $first_net
  foreach inst $members {
    move_to_net [$inst findITerm SCD] $previous
    set previous [[$inst findITerm Q] getNet]
  }
  move_to_net [$block findBTerm $last_port] $previous
  return [llength $members]
}

# A buffer between a port and the logic, placed at the port
proc buffer_port {block bterm master} {
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
  set inner [odb::dbNet_create $block "${name}_buffered"]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Buffers and ties whose outputs reach nothing, repeated until none is left
proc remove_dangling {block} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|tie)} [[$inst getMaster] getName]]} continue
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set used 1
        }
      }
      if {$used} continue
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      set removed 1
    }
  }
}
