# MEMORY PLACEMENT
# The block buffer sits flush with the north-west corner of the core, pins
# facing south to the logic. The first-stage delay memory sits flush with the
# south-west corner, mirrored so that its pins face north to the FFT's first
# stage. At N = 128 both are 2P 256x32, so they are told apart by the unit
# that holds them.
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_*"]
set buffers [list]
set delays [list]
foreach memory $memories {
  set name [get_full_name $memory]
  if {[string match "*u_buffer*" $name]} {
    lappend buffers $memory
  } elseif {[string match "*u_fft*" $name]} {
    lappend delays $memory
  }
}
if {[llength $buffers] != 1 || [llength $delays] != 1 || [llength $memories] != 2} {
  error "expected the block buffer and the FFT delay memory, found [llength $buffers] and [llength $delays] of [llength $memories]"
}

set buffer [sta::sta_to_db_inst $buffers]
set height [ord::dbu_to_microns [[$buffer getMaster] getHeight]]
place_macro -macro_name [$buffer getName] -location [list $core_left [expr {$core_top - $height}]] \
  -orientation R0 -exact

set delay [sta::sta_to_db_inst $delays]
place_macro -macro_name [$delay getName] -location [list $core_left $core_bottom] \
  -orientation MX -exact
