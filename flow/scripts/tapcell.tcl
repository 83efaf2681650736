# ROWS
# The kit has no tap or end cap cells. Rows are cut under each memory and its
# keep-out, so that no cell lands in the halo.
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)
