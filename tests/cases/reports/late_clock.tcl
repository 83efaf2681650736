# One register of the bank clocked through eight extra buffers, about a
# nanosecond behind its neighbours
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set flop [$block findInst {u_peak.bin_2\[2\]$_DFF_PN0_}]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
set master [odb::dbDatabase_findMaster [ord::get_db] sg13g2_buf_1]
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
  set buffer [odb::dbInst_create $block $master late_clock_$stage]
  set output [odb::dbNet_create $block late_clock_$stage]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $output
}
$clock_pin disconnect
$clock_pin connect $net
write_db $::env(BAD_ODB)
