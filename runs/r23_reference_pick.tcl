# Port reference of the top's shift SDC as the routed ECO picks it, on a
# final database: one session with the slow and fast corners loaded and
# sign-off's corner SPEFs, then the output hold of rp_tdata[23] at fast.
# Written for the R23 record (runs/r23_clean_run.rst), which quotes its
# output. Run from the checkout, through the flow's run target as the
# Makefile's reports are run, with REPO set to the checkout:
#   REPO=$PWD make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/tsr_top/config.mk \
#     WORK_HOME=$PWD/build/tsr_top BANK_VIEWS=$PWD/build/tsr_bank/views \
#     LIMITS_FILE=$PWD/signoff/tsr_top.limits.toml NUM_CORES=2 \
#     LOG_DIR=DIR REPORTS_DIR=DIR run RUN_SCRIPT=$PWD/runs/r23_reference_pick.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
set ::clock_tree_built 1
source $::env(REPO)/constraints/tsr_top.shift.sdc
set_propagated_clock [all_clocks]
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "chosen $key"
}
foreach corner $::env(CORNERS) {
  puts "mean $corner [mean_clock_arrival scan_clk $corner]"
}
report_checks -path_delay min -to [get_ports rp_tdata[23]] -corner fast -digits 4
report_worst_slack -min -digits 4
