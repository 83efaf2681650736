# BANK PLACEMENT
# The four banks stand in a row along the north edge of the core, centred,
# with BANK_CHANNEL_UM between them and their pins facing south to the
# broadcast and merge logic. They are found by master and placed in name order.
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set channel $::env(BANK_CHANNEL_UM)

set banks {}
foreach cell [get_cells -hierarchical -filter "ref_name == tsr_bank"] {
  lappend banks [sta::sta_to_db_inst $cell]
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4} {
  error "expected four banks, found [llength $banks]"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set row_width [expr {4 * $bank_width + 3 * $channel}]
set x [expr {$core_left + ($core_right - $core_left - $row_width) / 2.0}]
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $x [expr {$core_top - $bank_height}]] \
    -orientation R0 -exact
  set x [expr {$x + $bank_width + $channel}]
}

# RECORDER PLACEMENT
# The four recorder memories stand along the south edge from the west,
# mirrored so that their pins face north to the recorder interface.
set memories {}
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist"] {
  lappend memories [sta::sta_to_db_inst $cell]
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
if {[llength $memories] != 4} {
  error "expected four recorder memories, found [llength $memories]"
}

set memory_gap [expr {2 * $::env(MACRO_HALO_UM)}]
set x $core_left
foreach memory $memories {
  place_macro -macro_name [$memory getName] -location [list $x $core_bottom] -orientation MX -exact
  set x [expr {$x + [ord::dbu_to_microns [[$memory getMaster] getWidth]] + $memory_gap}]
}
