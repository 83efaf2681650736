# Abstract and timing view of the placed bank for the top, one corner to a
# session (VIEW_CORNER), because with several corners loaded every view gets the
# slow clock to output. The SDC is read without a driving cell, since the top's
# own tree and launch registers drive the bank's pins.
set corner $::env(VIEW_CORNER)
set libs $::env([string toupper $corner]_LIB_FILES)
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

set ::env(VIEW_WITHOUT_DRIVER) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name tsr_bank_$corner $::env(VIEW_DIR)/tsr_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/tsr_bank.lef
}
