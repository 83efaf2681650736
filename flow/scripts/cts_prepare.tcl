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
