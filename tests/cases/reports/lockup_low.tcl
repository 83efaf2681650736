# The top's database with every lockup latch open while clk_dsp is low, on the
# same nets, so that each bank chain's hop races its falling-edge head flop on
# one edge
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set master [odb::dbDatabase_findMaster [ord::get_db] sg13g2_dllrq_1]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_dlhrq_1"} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D GATE RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set latch [odb::dbInst_create $block $master $name]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$latch findITerm [expr {$pin eq "GATE" ? "GATE_N" : $pin}]] connect $net
  }
  incr swapped
}
if {!$swapped} {
  error "no sg13g2_dlhrq_1 lockup latch in $::env(SOURCE_ODB)"
}
puts "lockup latches made sg13g2_dllrq_1: $swapped"
write_db $::env(BAD_ODB)
