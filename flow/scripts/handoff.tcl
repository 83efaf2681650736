# NETLISTS
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_power.v

# RECEIVER'S GRID LAYER
# The abstract writer obstructs every occupied layer whole, TopMetal2 too,
# where the top's only shapes are the supply stripes that the receiver's grid
# joins. The obstruction is taken out of the abstract once the database shows
# no other shape on TopMetal2: no signal wire or via, no other special wire
# and no cell or block with geometry there.
set free_layer TopMetal2
set block [ord::get_db_block]
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $others [$master getName]]} continue
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $free_layer} {
      dict set others [$master getName] "an obstruction"
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $free_layer} {
          dict set others [$master getName] "pin [$mterm getName]"
        }
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {!$supply && [$layer getName] eq $free_layer} {
        dict set others [$net getName] "a special wire"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {$layer ne "NULL" && [$layer getName] eq $free_layer} {
      dict set others [$net getName] "a wire"
    }
  }
}
if {[dict size $others]} {
  error "$design has shapes on $free_layer besides its supply stripes: [lrange [dict keys $others] 0 9] ([dict size $others] in all)"
}

set lef $views/$design.lef
set channel [open $lef]
set lines [split [read -nonewline $channel] \n]
close $channel
set kept {}
set section ""
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set section ""
  }
  if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq $free_layer}]
  }
  if {!$skip || $section ne "obs"} {
    lappend kept $line
  }
}
set channel [open $lef w]
puts $channel [join $kept \n]
close $channel
puts "abstract $design: [expr {[llength $lines] - [llength $kept]}] lines of $free_layer obstruction taken out"

# ABSTRACT READ BACK
# The abstract is read beside the database it was written from and must carry
# every port of the block, with its direction, on the die's outline.
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$design.lef has no macro $design"
}
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} {
    error "$design.lef has no pin [$bterm getName]"
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || ![llength [$mterm getMPins]]} {
    error "$design.lef: pin [$bterm getName] is [$mterm getIoType] with [llength [$mterm getMPins]] shapes, the block's port is [$bterm getIoType]"
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  error "$design.lef has [llength [$master getMTerms]] pins, the block [llength [$block getBTerms]] ports"
}
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  error "$design.lef is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy] database units"
}
set layers {}
foreach box [$master getObstructions] {
  dict set layers [[$box getTechLayer] getName] 1
}
puts "abstract $design: [llength [$master getMTerms]] pins, [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, obstructions on [dict keys $layers]"

# TIMING MODELS READ BACK
# Each model must name every port of the block, and every clock port with a
# clock tree path must have one at both ends. The figures are taken from the
# text, because the reader keeps no values of these arcs that Tcl can reach.
# The functional and shift models of a level differ in their test pin arcs,
# which the reader reports each time it matches their cells.
suppress_message STA 1111
set models [lsort [glob $views/${design}_*.lib]]
if {[llength $models] != 6} {
  error "expected six timing models of $design, found [llength $models]"
}
foreach model $models {
  set library [file rootname [file tail $model]]
  read_liberty $model
  set cell [get_lib_cells $library/$design]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$cell find_liberty_port [$bterm getName]] eq "NULL"} {
      error "$library has no pin [$bterm getName]"
    }
  }

  set ends {}
  foreach arcs [$cell timing_arc_sets] {
    if {[string match "* clock tree path" [$arcs role]]} {
      dict lappend ends [[$arcs to] name] [lindex [$arcs role] 0]
    }
  }
  dict for {port found} $ends {
    if {"min" ni $found || "max" ni $found} {
      error "$library: $port has a clock tree path only at [lsort -unique $found]"
    }
  }

  set channel [open $model]
  set text [read $channel]
  close $channel
  set insertion {}
  set type ""
  foreach line [split $text \n] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    }
    regexp {timing_sense : (\w+);} $line -> sense
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*cell_(rise|fall)\(} $line -> edge
    if {[string match *_clock_tree_path $type] && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      dict set insertion $pin $sense [string range $type 0 2] $edge $value
    }
  }
  if {[lsort [dict keys $insertion]] ne [lsort [dict keys $ends]]} {
    error "$library: the reader found clock tree paths on [dict keys $ends], the text on [dict keys $insertion]"
  }
  dict for {port senses} $insertion {
    dict for {sense figures} $senses {
      puts [format "insertion %s %s %s: min rise %.3f fall %.3f, max rise %.3f fall %.3f ns" $library $port $sense \
        [dict get $figures min rise] [dict get $figures min fall] [dict get $figures max rise] [dict get $figures max fall]]
    }
  }
  puts "model $library: [llength [$cell timing_arc_sets]] arc sets, clock tree paths on [dict keys $ends]"
}
