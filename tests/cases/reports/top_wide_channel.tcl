# The top with its last bank moved 60 um east, which opens its channel to
# 80 um
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set bank [$block findInst u_bank3]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + [ord::microns_to_dbu 60.0]}] $y
$bank setPlacementStatus FIRM
write_db $::env(BAD_ODB)
