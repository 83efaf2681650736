# PINS
# Samples and their clock enter on the west edge and the tracker report leaves
# on the east edge. Replay, AHB-Lite, scan, the other clocks and the resets sit
# on the south edge, east of the recorder memories.
set die [[ord::get_db_block] getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set east_of_memories 0.0
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist"] {
  set edge [ord::dbu_to_microns [[[sta::sta_to_db_inst $cell] getBBox] xMax]]
  set east_of_memories [expr {max($east_of_memories, $edge)}]
}
set south_start [expr {$east_of_memories + $::env(MACRO_HALO_UM)}]
set south_end [expr {[ord::dbu_to_microns [$die xMax]] - 20.0}]
set low_band [expr {$die_top / 3.0}]

set_io_pin_constraint -region left:20-$low_band -pin_names [get_ports {fe_* clk_fe rst_fe_n}]
set_io_pin_constraint -region right:20-$low_band -pin_names [get_ports trk_*]
set_io_pin_constraint -region bottom:$south_start-$south_end \
  -pin_names [get_ports {rp_* ahb_* hclk hresetn clk_rp rst_rp_n clk_dsp rst_dsp_n scan_*}]
