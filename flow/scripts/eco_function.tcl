# FUNCTIONAL PATCH
# Copies the next-state cones of a mend's registers, as the resynthesized
# netlist has them, into the routed database (function_patch.py writes
# FUNCTION_PATCH). A register that the database lacks is created under its
# netlist name, on the clock and reset nets of the nearest peer with room
# under the fanout limit. The old cone's cells that drive nothing afterwards
# are removed.
set block [ord::get_db_block]
set ::eco_nets {}
set ::function_nets {}
set fanout_limit 8

proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    net {
      set name "function_eco_net_$first"
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        error "function patch: no instance $first in the database"
      }
      set net [[$inst findITerm $second] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $reference 3]]
        [$inst findITerm $second] connect $net
      }
      lappend ::function_nets [$net getName]
      return $net
    }
    port {
      set net [[$block findBTerm $first] getNet]
      lappend ::function_nets [$net getName]
      return $net
    }
  }
  error "function patch: unknown reference $reference"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# PATCH
set fh [open $::env(FUNCTION_PATCH)]
set lines [split [read $fh] "\n"]
close $fh
set cells {}
set registers {}
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch [lindex $line 0] {
    cell {
      lappend cells [lrange $line 1 end]
    }
    register {
      lappend registers [lrange $line 1 end]
    }
  }
}

# NEW REGISTERS
# A register that the database lacks stands at the mean place of the
# registers that its cone reads
foreach entry $registers {
  lassign $entry name master peers reference near
  if {[$block findInst $name] ne "NULL"} continue
  set register [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set xs {}
  set ys {}
  foreach neighbour_name $near {
    set neighbour [$block findInst $neighbour_name]
    if {$neighbour ne "NULL"} {
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "function patch: the cone of $name reads no register of the database"
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $register setLocation $x $y
  $register setPlacementStatus PLACED
  foreach {pin names} $peers {
    set best ""
    set best_distance ""
    foreach peer_name $names {
      set peer [$block findInst $peer_name]
      if {$peer eq "NULL"} continue
      set net [[$peer findITerm $pin] getNet]
      if {$net eq "NULL" || [load_count $net] >= $fanout_limit} continue
      lassign [$peer getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "function patch: no net of the peers of $name/$pin has room"
    }
    [$register findITerm $pin] connect $best
    lappend ::function_nets [$best getName]
    puts "Function patch: new register $name, $pin on [$best getName] ([load_count $best] loads, peer at [expr {$best_distance / 1000.0}] um)"
  }
}

# CONE CELLS
set created {}
set index 0
foreach entry $cells {
  lassign $entry source master connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "function_eco_$index"]
  incr index
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend created $inst
}

# NEXT STATE
set removed 0
foreach entry $registers {
  lassign $entry name master peers reference near
  set register [$block findInst $name]
  set d_pin [$register findITerm D]
  set old [$d_pin getNet]
  if {$old ne "NULL"} {
    $d_pin disconnect
  }
  set new [patch_net $reference]
  $d_pin connect $new

  # DEAD CELLS
  # The old cone's cells go once nothing reads their output. Registers,
  # macros and dont_touch cells stay.
  set pending [expr {$old eq "NULL" ? {} : [list $old]}]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[load_count $net] > 0 || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set cell [$inst getMaster]
    if {[$cell isBlock] || [$inst isDoNotTouch] || [string match sg13g2_*df* [$cell getName]]
        || [string match sg13g2_dl* [$cell getName]] || [string match sg13g2_tie* [$cell getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend inputs $input
      }
    }
    puts "Function patch: removed [$inst getName] ([$cell getName]), which drove [$net getName] alone"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    foreach input $inputs {
      lappend ::function_nets [$input getName]
      lappend pending $input
    }
  }
}

# PLACEMENT
# Each new cell starts at the mean place of the placed cells on its nets,
# and is legalized with the rest of the pass
set unplaced $created
for {set round 0} {$round < 10 && [llength $unplaced]} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "function patch: [llength $unplaced] new cells have no placed neighbour"
}

set ::eco_nets {}
foreach name [lsort -unique $::function_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend ::eco_nets $net
  }
}
puts "Function patch: [llength $created] cells added, $removed removed, [llength $registers] registers fed, [llength $::eco_nets] nets routed again"
