# BANK PIN DIODES
# The bank's abstract carries no antenna figures, so antenna repair can't see
# the gates behind a bank input or the driver behind a bank output. Each bank
# input pin and each gate that a bank output drives gets a diode beside it
# before the nets are routed.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y} {
  upvar diodes diodes diode_master diode_master block block
  set diode [odb::dbInst_create $block $diode_master "bank_diode_$diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} continue
  foreach pin [$bank getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        error "no shape for [$bank getName]/[[$pin getMTerm] getName]"
      }
      add_diode $net $x $y
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "Diodes beside bank pins and the gates they drive: $diodes"

detailed_placement
global_connect
check_placement
