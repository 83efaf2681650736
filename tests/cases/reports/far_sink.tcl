# One register of the bank moved about 600 um from the leaf buffer that
# drives its clock, 300 um along each axis towards the farther die edge
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set flop [$block findInst {u_sequencer.block_count\[3\]$_DFFE_PN0P_}]
set net [[$flop findITerm CLK] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [$iterm getAvgXY] found x y
  }
}
set step [ord::microns_to_dbu 300]
set die [$block getDieArea]
set x [expr {$x - [$die xMin] > [$die xMax] - $x ? $x - $step : $x + $step}]
set y [expr {$y - [$die yMin] > [$die yMax] - $y ? $y - $step : $y + $step}]
$flop setLocation $x $y
$flop setPlacementStatus PLACED
write_db $::env(BAD_ODB)
