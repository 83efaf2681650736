# ROUTED ECO: ROUTING
# The router's later iterations work tile by tile around the locked decap,
# and in R25 one of them ran for hours on 50 markers. Each routing therefore
# stops after ECO_ROUTE_ITERATIONS, and the nets in the markers left lose
# their wires and are routed again, up to ECO_ROUTE_ROUNDS times. Antenna
# repair gets up to three rounds, each routed the same way.
set ::eco_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if {![info exists ::eco_fresh]} {
  set ::eco_fresh 0
}
# Cells mirrored in this pass go with it into a resumed session; the boxes
# that this session's router has seen blocked stay with the session
# (route_touched).
set ::eco_flipped [expr {[info exists ::env(ECO_FLIPPED)] ? $::env(ECO_FLIPPED) : {}}]
set ::eco_blocked {}
set ::eco_session_blocked {}

proc read_markers {report} {
  if {![file exists $report]} {
    error "detailed_route wrote no marker report $report"
  }
  # Each marker gives a type line, its sources and then its box
  set markers {}
  set names {}
  set open 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      if {$open} {
        error "marker report $report has a marker without a box"
      }
      set open 1
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      if {!$open} {
        error "marker report $report has a box without a type line"
      }
      lappend markers [list [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] \
        [expr {round($x2 * 1000)}] [expr {round($y2 * 1000)}] $layer]
      set open 0
    }
  }
  close $file
  if {$open} {
    error "marker report $report has a marker without a box"
  }
  return [list $markers [lsort -unique $names]]
}

proc blocked_box {box} {
  lassign $box x1 y1 x2 y2 layer
  foreach blocked $::eco_blocked {
    if {[lindex $blocked 4] eq $layer && [overlaps $x1 $y1 $x2 $y2 $blocked 0]} {
      return 1
    }
  }
  return 0
}

proc overlaps {x1 y1 x2 y2 box margin} {
  lassign $box bx1 by1 bx2 by2
  expr {$x2 >= $bx1 - $margin && $x1 <= $bx2 + $margin && $y2 >= $by1 - $margin && $y1 <= $by2 + $margin}
}

# Segments of a routed net, from its wire's path code; a via is a segment
# of zero length
proc wire_segments {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op <= $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        lappend segments [concat $previous $point]
      } else {
        lappend segments [concat $point $point]
      }
      set previous $point
    }
  }
  return $segments
}

# Nets with a wire within margin of a marker, found through their guides
proc nets_near {markers margin} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set guided 0
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      foreach box $markers {
        if {[overlaps [$g xMin] [$g yMin] [$g xMax] [$g yMax] $box $margin]} {
          set guided 1
          break
        }
      }
      if {$guided} {
        break
      }
    }
    if {!$guided} {
      continue
    }
    foreach segment [wire_segments [$net getWire]] {
      lassign $segment xa ya xb yb
      set near 0
      foreach box $markers {
        if {[overlaps [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}] $box $margin]} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# The router reads blockages only when it first loads the design in a
# session, so a round that blocks markers runs in a session of its own: the
# database goes to 5_4_eco_resume.odb, eco_resume.tcl carries the pass on
# from this round, and this session ends.
proc resume_elsewhere {phase round before} {
  write_db $::env(RESULTS_DIR)/5_4_eco_resume.odb
  set ::env(ECO_RESUME) [list $phase $round $before]
  set ::env(ECO_FLIPPED) $::eco_flipped
  puts "ECO routing round $round: blocking its markers in a new session"
  exec [info nameofexecutable] -no_init -no_splash -exit -threads [thread_count] \
    [file join [file dirname [file normalize [info script]]] eco_resume.tcl] >@ stdout 2>@ stderr
  exit
}

proc run_router {report} {
  file delete $report
  detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 -output_drc $report
  set ::eco_fresh 0
  set ::eco_blocked $::eco_session_blocked
}

# A stubborn marker over a pin of one of its nets' cells sits at that pin's
# access point, and the router gives the pin the same access point whatever
# is blocked around it (R27e's shift pass: a Metal2 marker at the B pin of
# sg13g2_nor2_1 _44528_, through twelve rounds). The cell is mirrored in its
# row, once a pass, so that its pins lie elsewhere; its bounding box and
# connections stay. Returns the cells mirrored.
proc mirror_at_markers {markers nets} {
  set mirrored {}
  foreach box $markers {
    lassign $box x1 y1 x2 y2
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[lsearch -exact $::eco_flipped $name] >= 0 || [$inst getPlacementStatus] ne "PLACED"
            || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        set pin [$iterm getBBox]
        if {![overlaps [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax] $box 0]} {
          continue
        }
        set bbox [$inst getBBox]
        set x [$bbox xMin]
        set y [$bbox yMin]
        set orient [$inst getOrient]
        set mirror [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
        $inst setOrient $mirror
        $inst setLocation $x $y
        set bbox [$inst getBBox]
        if {[$bbox xMin] != $x || [$bbox yMin] != $y} {
          error "mirrored cell $name moved to [$bbox xMin] [$bbox yMin] from $x $y"
        }
        puts "ECO routing: $name ([[$inst getMaster] getName]) mirrored from $orient to $mirror, its pin [[$iterm getMTerm] getName] under a marker"
        lappend ::eco_flipped $name
        lappend mirrored $inst
      }
    }
  }
  return $mirrored
}

# A marker that routing its nets again does not reduce is stubborn: the
# router puts the same wires back. R26's and R27's shift passes left a
# Metal5 short over an SRAM, where no lower layer lets a wire change track,
# and a Metal2 notch within one net. Later rounds therefore also route again
# every net with a wire within ECO_NEAR_UM of a marker, and block each
# marker's box on its layer while they route, so that the wires there take
# another path. The blockages go once the round has routed.
proc route_touched {phase {round 1} {before -1}} {
  set report $::eco_report
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set near_margin [expr {round($::env(ECO_NEAR_UM) * [$block getDbUnitsPerMicron])}]
  # before is the marker count of the round before, -1 for a routing that
  # begins here, and -2 for a check again in a new session
  if {$before < 0} {
    run_router $report
    set before -1
  }
  for {} {1} {incr round} {
    lassign [read_markers $report] markers names
    set count [llength $markers]
    puts "ECO routing round $round: $count markers on [llength $names] nets"
    if {$count > 0 && $count <= 20} {
      puts "  nets: $names"
      puts "  boxes: $markers"
    }
    # The router reads blockages once a session, and the database loses
    # them after their round, so a marker in a box that this session's
    # router saw blocked may be that blockage (R27e's shift pass counted
    # such shorts on one net as 12, 24 and 36 markers). The design is then
    # checked again by a router that has not seen it.
    set seen_blocked 0
    foreach box $markers {
      if {[blocked_box $box]} {
        set seen_blocked 1
      }
    }
    if {$seen_blocked} {
      puts "ECO routing round $round: markers in boxes that this session blocked, checked again in a new session"
      resume_elsewhere $phase $round -2
    }
    if {$count == 0} {
      return
    }
    if {$round > $::env(ECO_ROUTE_ROUNDS)} {
      break
    }
    set stubborn [expr {$before >= 0 && $count >= $before}]
    if {$stubborn && !$::eco_fresh} {
      resume_elsewhere $phase $round $before
    }
    set before $count

    set nets {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
    set blockages {}
    set mirrored {}
    global_route -start_incremental
    if {$stubborn} {
      set marked $nets
      foreach net [nets_near $markers $near_margin] {
        if {[lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
      # A marker on a mirrored cell's pin is not blocked: another of the
      # cell's pins lies there now.
      set mirrored [mirror_at_markers $markers $marked]
      set pins {}
      foreach inst $mirrored {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            if {[$net getWire] ne "NULL" && [lsearch -exact $nets $net] < 0} {
              lappend nets $net
            }
            lappend pins [$iterm getBBox]
          }
        }
      }
      foreach box $markers {
        lassign $box x1 y1 x2 y2 name
        set on_pin 0
        foreach pin $pins {
          if {[overlaps [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax] $box 0]} {
            set on_pin 1
          }
        }
        set layer [$tech findLayer $name]
        if {!$on_pin && $layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend blockages [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
          lappend ::eco_session_blocked $box
        }
      }
    }
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    puts "ECO routing round $round: [llength $nets] nets routed again, [llength $blockages] markers blocked, [llength $mirrored] cells mirrored"
    run_router $report
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
  }
  file copy -force $report [file rootname $report]_left_[incr ::eco_left_reports].rpt
}

# Phase 0 routes the repair's nets, phases 1 to 3 each follow an antenna
# repair. A resumed pass enters its phase at the round it left.
proc route_and_finish {{phase 0} {round 1} {before -1}} {
  for {} {$phase <= 3} {incr phase} {
    if {$before == -1 && $phase > 0} {
      if {![check_antennas]} {
        break
      }
      repair_antennas
    }
    route_touched $phase $round $before
    set round 1
    set before -1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
}
