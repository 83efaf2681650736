# Holds a placed level and its flow settings to the floorplan and scan targets.
# Run through the flow's 'run' target, so that the level's settings are in the
# environment; CHECK_ODB names another database to check.
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Whether two boxes come closer than gap database units
proc boxes_meet {a b gap} {
  return [expr {[$a xMax] > [$b xMin] - $gap && [$a xMin] < [$b xMax] + $gap &&
    [$a yMax] > [$b yMin] - $gap && [$a yMin] < [$b yMax] + $gap}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Edge of the die that a pin lies on
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set halo $::env(MACRO_HALO_UM)

# ROUTING LAYERS
# The limits file of the level names the highest signal and supply layers.
set limits [open $::env(LIMITS_FILE)]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $limits_text -> top_layer
check [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "signal routing ends on $::env(MAX_ROUTING_LAYER), the specification's $top_layer"
check [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2"}] "signal routing starts on $::env(MIN_ROUTING_LAYER)"
set supply_layer [expr {$level eq "tsr_bank" ? "TopMetal1" : "TopMetal2"}]
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  check [expr {$layers eq [list $supply_layer]}] "$net_name pins on $supply_layer (found: $layers)"
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]
if {$level eq "tsr_bank"} {
  # The clock tree, hold buffers and routing repair added 9.1% to the bank's
  # placed cell area in R04, so a placed bank is held to 56% with that growth.
  set routed [expr {100.0 * (1.091 * $cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]
  check [expr {abs($routed - 56.0) <= 1.5}] \
    [format "utilization %.1f%% placed, %.1f%% expected after routing, within 1.5 points of 56%%" $utilization $routed]
} else {
  puts [format "note: utilization %.1f%%" $utilization]
}

# MACROS
# Checks the given instances: fixed, oriented, inside the core and flush with
# one edge
proc check_macros {insts label orientation edge} {
  global core_left core_right core_bottom core_top
  foreach inst $insts {
    set box [$inst getBBox]
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
      "$label [$inst getName] is fixed ([$inst getPlacementStatus])"
    check [expr {[$inst getOrient] eq $orientation}] \
      "$label orientation [$inst getOrient], expected $orientation"
    set inside [expr {[microns [$box xMin]] >= $core_left - 0.001 && [microns [$box xMax]] <= $core_right + 0.001 &&
      [microns [$box yMin]] >= $core_bottom - 0.001 && [microns [$box yMax]] <= $core_top + 0.001}]
    check $inside "$label lies inside the core"
    set gap [expr {$edge eq "north" ? $core_top - [microns [$box yMax]] : [microns [$box yMin]] - $core_bottom}]
    check [expr {abs($gap) < 0.01}] [format "%s flush with the %s edge (gap %.3f um)" $label $edge $gap]
  }
}

# Memories of a level, by the unit that holds them
proc memories_in {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

if {$level eq "tsr_bank"} {
  set buffer [memories_in *u_buffer*]
  set delay [memories_in *u_fft*]
  check [expr {[llength $buffer] == 1 && [llength $delay] == 1}] \
    "one block buffer and one FFT delay memory (found [llength $buffer] and [llength $delay])"
  check_macros $buffer "block buffer" R0 north
  check_macros $delay "FFT delay memory" MX south
  set delay_east [expr {[llength $delay] ? [microns [[[lindex $delay 0] getBBox] xMax]] : 0.0}]
} else {
  set banks [instances_of tsr_bank]
  check [expr {[llength $banks] == 4}] "four banks (found [llength $banks])"
  check_macros $banks bank R0 north
  set previous ""
  foreach bank $banks {
    if {$previous ne ""} {
      set channel [expr {[microns [[$bank getBBox] xMin]] - [microns [[$previous getBBox] xMax]]}]
      check [expr {$channel >= 10.0 && $channel <= 30.0}] \
        [format "channel between %s and %s is %.2f um (at most 30)" [$previous getName] [$bank getName] $channel]
    }
    set previous $bank
  }
  set memories [memories_in *u_recorder_mem*]
  check [expr {[llength $memories] == 4}] "four recorder memories (found [llength $memories])"
  check_macros $memories "recorder memory" MX south
  set memories_east 0.0
  foreach memory $memories {
    set memories_east [expr {max($memories_east, [microns [[$memory getBBox] xMax]])}]
  }
}

# Macros must not overlap, and no standard cell may sit in a macro's halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set overlaps 0
foreach a $macros {
  foreach b $macros {
    if {$a ne $b && [boxes_meet [$a getBBox] [$b getBBox] 0]} {
      incr overlaps
    }
  }
}
check [expr {$overlaps == 0}] "no two macros overlap"

set halo_dbu [ord::microns_to_dbu $halo]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    if {[boxes_meet $box [$macro getBBox] $halo_dbu]} {
      if {$intruders < 5} {
        puts "  [$inst getName] lies within $halo um of [$macro getName]"
      }
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell within the $halo um keep-out of a macro ($intruders found)"

# PIN SIDES
proc expected_edge {level name} {
  if {$level eq "tsr_bank"} {
    return south
  }
  if {[regexp {^(fe_|clk_fe$|rst_fe_n$)} $name]} {
    return west
  }
  if {[string match trk_* $name]} {
    return east
  }
  return south
}

set misplaced 0
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  set edge [pin_edge $bterm]
  set wanted [expected_edge $level [regsub {\[.*} $name ""]]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$edge ne $wanted} {
    puts "  $name is on the $edge edge, expected $wanted"
    incr misplaced
  } elseif {$edge eq "south" && $level eq "tsr_bank" && $x < $delay_east + $halo} {
    puts "  $name lies west of the delay memory's halo"
    incr misplaced
  } elseif {$edge eq "south" && $level ne "tsr_bank" && $x < $memories_east + $halo} {
    puts "  $name lies under the recorder memories"
    incr misplaced
  }
}
check [expr {$unplaced == 0}] "every signal pin is placed ($unplaced unplaced)"
check [expr {$misplaced == 0}] "every signal pin is on its interface's edge ($misplaced misplaced)"

# SCAN
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $name]} {
    incr scan
  } elseif {[regexp {^sg13g2_dfrbpq?_} $name]} {
    incr plain
  }
}
check [expr {$plain == 0 && $scan > 0}] "every flop is a scan flop ($scan scan, $plain plain)"

if {[info exists ::env(SCAN_CHAINS)]} {
  set stitched 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    # Port buffers stand between the last flop and the port
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [string match sg13g2_sdfrbp* [[$driver getMaster] getName]]} {
      incr stitched
    }
  }
  check [expr {$stitched == $::env(SCAN_CHAINS)}] "$::env(SCAN_CHAINS) chains end on scan_out ($stitched found)"
}

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
