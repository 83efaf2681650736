# The bank after a repair step that removed one spare inverter and tied an
# input of a spare NAND to a logic net
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set inverter [$block findInst spare_c000_inv_2_0]
$inverter setDoNotTouch 0
[[$inverter findITerm A] getNet] setDoNotTouch 0
odb::dbInst_destroy $inverter

foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set logic_net [[$inst findITerm Q] getNet]
    break
  }
}
set nand [$block findInst spare_c001_nand2_2_2]
$nand setDoNotTouch 0
[[$nand findITerm A] getNet] setDoNotTouch 0
[$nand findITerm A] disconnect
[$nand findITerm A] connect $logic_net
write_db $::env(BAD_ODB)
