# The bank's flow settings with a pin script that puts every pin on the north
# edge. Pins placed from it must fail the floorplan check.
include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/tsr_bank/config.mk
export FLOW_VARIANT = pins_north
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/tests/cases/floorplan/bank_pins_north.tcl
export CHECK_ODB = $(RESULTS_DIR)/3_2_place_iop.odb
