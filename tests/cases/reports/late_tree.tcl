# The top's final database with sixteen extra buffers between the replay
# clock's multiplexer and its tree, so that in shift scan_clk reaches the
# replay registers 0.5 ns or more after the other trees at the fast corner
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set mux [$block findInst u_clock_mux_rp.u_cell]
if {$mux eq "NULL"} {
  error "no u_clock_mux_rp.u_cell in $::env(SOURCE_ODB)"
}
set mux_out ""
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux_out $iterm
  }
}
set tree [$mux_out getNet]
set master [odb::dbDatabase_findMaster [ord::get_db] sg13g2_buf_1]
lassign [$mux getLocation] x y
$mux_out disconnect
set net [odb::dbNet_create $block late_tree_in]
$net setSigType CLOCK
$mux_out connect $net
for {set stage 0} {$stage < 16} {incr stage} {
  set buffer [odb::dbInst_create $block $master late_tree_$stage]
  [$buffer findITerm A] connect $net
  if {$stage == 15} {
    set net $tree
  } else {
    set net [odb::dbNet_create $block late_tree_$stage]
    $net setSigType CLOCK
  }
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
write_db $::env(BAD_ODB)
