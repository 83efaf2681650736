# The bank after a routed ECO that unlocked the decap and cleared the rows
# with remove_fillers, as the ECO of release 1.1 would have, then put back
# fill only
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
remove_fillers
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
write_db $::env(BAD_ODB)
