# ROWS
# The kit has no tap or end cap cells. Rows are cut under each memory and its
# keep-out, so that no cell lands in the halo.
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)

# At the top the rows between the banks' keep-outs and the west and east
# edges of the core are 10 um wide strips, which held no cell (R23). They are
# removed, so that every row lies within reach of a spare cluster.
foreach row [[ord::get_db_block] getRows] {
  if {[ord::dbu_to_microns [[$row getBBox] dx]] < 20.0} {
    odb::dbRow_destroy $row
  }
}
