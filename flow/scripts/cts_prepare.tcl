# MACRO CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which clocks
# the memories well ahead of the flops that feed them, and the banks' clock
# pins up to 0.5 ns after the top's flops. Both kinds are taken off the clock
# net here and joined to the register tree after it is built (see
# cts_finish.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    set pins {A_CLK B_CLK}
  } elseif {[$master isBlock]} {
    set pins {clk_dsp}
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins held back from the tree: [llength $::sram_clock_pins]"

# CLOCK WIRES
# Where the level routes its clocks on upper layers (CLOCK_LAYERS), the tree
# is built with that layer's resistance and capacitance, not the platform's
# estimate, which is four times Metal4's resistance.
if {[info exists ::env(CLOCK_LAYERS)]} {
  set_wire_rc -clock -layer [lindex [split $::env(CLOCK_LAYERS) -] end]
}

# WESTERN BAND
# At the top, the band between the recorder row and the banks holds the
# western banks' pin registers, a few hundred sinks up to
# 2 mm west of the rest of clk_dsp's sinks. The tree builder splits by sink count, so it hung
# them on branch points east of the recorder, and R10 and R11 fed them through
# repeaters, up to 0.7 ns after the earliest flop. clk_dsp is therefore split
# at its multiplexer into two trees: the rest below a tap beside the
# multiplexer, and the band's sinks below a tap at their centroid, which a
# trunk of repeaters every 600 um feeds. The tree builder gets the two taps'
# nets and the other trees' roots by name, and leaves the trunk alone.
# cts_finish.tcl matches the two trees' mean arrivals.
set ::west_taps {}
set block [ord::get_db_block]
set recorder_east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
    set x [[$inst getBBox] xMax]
    if {$recorder_east eq "" || $x > $recorder_east} {
      set recorder_east $x
    }
  }
}
set mux [$block findInst u_clock_mux_dsp.u_cell]
if {$recorder_east ne "" && $mux ne "NULL"} {
  set buffer_master [odb::dbDatabase_findMaster [ord::get_db] sg13g2_buf_16]
  set root_net [[$mux findITerm X] getNet]
  lassign [$mux getLocation] mux_x mux_y

  proc clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
  }

  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set bulk_net [clock_buffer dsp_clk_bulk $buffer_master $root_net $mux_x $mux_y]
  set west {}
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    $iterm disconnect
    if {$x < $recorder_east} {
      lappend west $iterm
      incr sum_x $x
      incr sum_y $y
    } else {
      $iterm connect $bulk_net
    }
  }
  set tap_x [expr {$sum_x / [llength $west]}]
  set tap_y [expr {$sum_y / [llength $west]}]

  set distance [expr {abs($tap_x - $mux_x) + abs($tap_y - $mux_y)}]
  set stages [expr {int(ceil(double($distance) / [ord::microns_to_dbu 600]))}]
  set net $root_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set net [clock_buffer dsp_clk_trunk_$stage $buffer_master $net \
      [expr {int($mux_x + ($tap_x - $mux_x) * $fraction)}] [expr {int($mux_y + ($tap_y - $mux_y) * $fraction)}]]
  }
  set west_net [clock_buffer dsp_clk_west $buffer_master $net $tap_x $tap_y]
  foreach iterm $west {
    $iterm connect $west_net
  }
  set ::west_taps [list dsp_clk_bulk dsp_clk_west]

  set roots [list [$bulk_net getName] [$west_net getName]]
  foreach domain {fe rp hclk} {
    set other [$block findInst u_clock_mux_$domain.u_cell]
    if {$other ne "NULL"} {
      lappend roots [[[$other findITerm X] getNet] getName]
    }
  }
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$roots}"
  puts "Western band: [llength $west] clk_dsp sinks west of [ord::dbu_to_microns $recorder_east] um on [$west_net getName],\
    $stages trunk repeaters over [format %.0f [ord::dbu_to_microns $distance]] um; tree roots $roots"
}
