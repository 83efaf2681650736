# The bank with 5,000 more hold buffers, two in front of the D pin of each of
# the first 2,500 registers by name, named as repair_timing names them. The
# spare flops are dont_touch, and their tied pins take no buffer.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set master [odb::dbDatabase_findMaster [ord::get_db] sg13g2_dlygate4sd3_1]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [$inst isDoNotTouch]} continue
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    lappend flops [$inst getName]
  }
}
set index 0
foreach name [lrange [lsort $flops] 0 2499] {
  set flop [$block findInst $name]
  set data_pin [$flop findITerm D]
  set net [$data_pin getNet]
  lassign [$flop getLocation] x y
  for {set stage 0} {$stage < 2} {incr stage} {
    set buffer [odb::dbInst_create $block $master hold[expr {900000 + $index}]]
    set output [odb::dbNet_create $block excess_hold_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    incr index
  }
  $data_pin disconnect
  $data_pin connect $net
}
write_db $::env(BAD_ODB)
