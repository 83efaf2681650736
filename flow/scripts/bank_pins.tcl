# PINS
# Every pin sits on the south edge, east of the delay memory and its halo:
# inputs to the west, then the clock entry, then the results towards the peak
# unit in the south-east corner. The delay memory is told apart from the
# block buffer by the unit that holds it.
set die [[ord::get_db_block] getDieArea]
set delays [list]
foreach memory [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_*"] {
  if {[string match "*u_fft*" [get_full_name $memory]]} {
    lappend delays $memory
  }
}
if {[llength $delays] != 1} {
  error "expected one FFT delay memory, found [llength $delays]"
}
set delay [sta::sta_to_db_inst [lindex $delays 0]]
set west_end [expr {[ord::dbu_to_microns [[$delay getBBox] xMax]] + $::env(MACRO_HALO_UM)}]
set east_end [expr {[ord::dbu_to_microns [$die xMax]] - 20.0}]
set middle [expr {($west_end + $east_end) / 2.0}]

set inputs [get_ports {bb_* cfg_* rst_dsp_n scan_mode scan_en scan_in*}]
set outputs [get_ports {res_* scan_out*}]
set_io_pin_constraint -region bottom:$west_end-[expr {$middle - 5.0}] -pin_names $inputs
set_io_pin_constraint -region bottom:[expr {$middle - 2.0}]-[expr {$middle + 2.0}] -pin_names [get_ports clk_dsp]
set_io_pin_constraint -region bottom:[expr {$middle + 5.0}]-$east_end -pin_names $outputs
