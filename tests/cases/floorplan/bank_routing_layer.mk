# The bank's flow settings with signals allowed up to TopMetal1, above the
# specification's Metal5. The floorplan check must fail on it.
include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/tsr_bank/config.mk
export MAX_ROUTING_LAYER = TopMetal1
