# Keighley-TSR implementation. Every result is rebuilt from committed files
# into build/, which holds nothing that a target may assume.

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
NUM_CORES ?= 8
PLATFORM = ihp-sg13g2

# The platform lists the instantiated clock gate (sg13g2_slgcp_1) as dont_use.
# The list is replaced on the command line, so that the gates stay usable, and
# sg13g2_dfrbp_1 joins it, so that every flop maps to sg13g2_dfrbpq, whose scan
# twin needs no inverted output.
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

# LEVELS
BANK_WORK = $(CURDIR)/build/tsr_bank
TOP_WORK = $(CURDIR)/build/tsr_top
BANK_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tsr_bank/config.mk WORK_HOME=$(BANK_WORK) \
  LIMITS_FILE=$(CURDIR)/signoff/tsr_bank.limits.toml
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tsr_top/config.mk WORK_HOME=$(TOP_WORK) \
  LIMITS_FILE=$(CURDIR)/signoff/tsr_top.limits.toml BANK_VIEWS=$(BANK_WORK)/views
BANK_RESULTS = $(BANK_WORK)/results/$(PLATFORM)/tsr_bank/base
TOP_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/tsr_top/base

.PHONY: all bank top
all: bank top
bank: bank-place bank-report bank-views
top: top-place top-report

# BANK
.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-report bank-views
bank-synth:
	$(BANK_FLOW) synth
bank-floorplan:
	$(BANK_FLOW) floorplan
bank-place:
	$(BANK_FLOW) place
bank-cts:
	$(BANK_FLOW) cts
bank-route:
	$(BANK_FLOW) route
bank-report: bank-place
	$(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=placed_report

# Views of the placed bank for the top, one corner to a session
bank-views: bank-place
	for corner in slow typ fast; do \
	  $(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(BANK_WORK)/views || exit 1; \
	done

# TOP
.PHONY: top-synth top-floorplan top-place top-cts top-route top-report
top-synth:
	$(TOP_FLOW) synth
top-floorplan:
	$(TOP_FLOW) floorplan
top-place:
	$(TOP_FLOW) place
top-cts:
	$(TOP_FLOW) cts
top-route:
	$(TOP_FLOW) route
top-report: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=placed_report

# CHECKS
.PHONY: bank-early top-early check-floorplan pictures
bank-early:
	$(SIGNOFF) run signoff/tsr_bank.toml --early $(BANK_RESULTS)/3_place.odb --out build/signoff-early-bank
top-early:
	$(SIGNOFF) run signoff/tsr_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff-early-top
check-floorplan:
	$(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Small pictures of the placed levels for runs/
PICTURE_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_*x32_c2_bm_bist.lef)
pictures:
	$(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def
	klayout -zz -r scripts/layout_image.py -rd def=$(BANK_RESULTS)/3_place.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd out=runs/tsr_bank_placed.png
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def
	klayout -zz -r scripts/layout_image.py -rd def=$(TOP_RESULTS)/3_place.def \
	  -rd lefs="$(PICTURE_LEFS) $(BANK_WORK)/views/tsr_bank.lef" -rd out=runs/tsr_top_placed.png

# CONTINUOUS INTEGRATION
# The bank is built through placement, its views written and the top
# synthesized, all in build/ci. Every step runs, and the last line counts them.
CI_WORK = $(CURDIR)/build/ci
CI_BANK = $(MAKE) --no-print-directory BANK_WORK=$(CI_WORK)/tsr_bank TOP_WORK=$(CI_WORK)/tsr_top
CI_STEPS = ci-signoff-bank ci-signoff-top ci-flow ci-early-bank ci-early-top ci-floorplan

.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff-bank:
	$(SIGNOFF) run signoff/tsr_bank.toml --only lock,design,bench,mutants -j 12 --out build/ci/signoff-bank
ci-signoff-top:
	$(SIGNOFF) run signoff/tsr_top.toml --only lock,design,bench,mutants -j 12 --out build/ci/signoff-top
ci-flow:
	$(CI_BANK) bank-place bank-views top-synth
ci-early-bank:
	$(SIGNOFF) run signoff/tsr_bank.toml -D bank=build/ci/tsr_bank --early build/ci/tsr_bank/results/$(PLATFORM)/tsr_bank/base/3_place.odb --out build/ci/signoff-early-bank
ci-early-top:
	$(SIGNOFF) run signoff/tsr_top.toml -D bank=build/ci/tsr_bank -D top=build/ci/tsr_top --early build/ci/tsr_top/results/$(PLATFORM)/tsr_top/base/1_2_yosys.v --out build/ci/signoff-early-top

# The check must pass on the CI bank and fail on each bad case in
# tests/cases/floorplan: a copy of the settings with signals above Metal5, and
# one whose pin script puts the pins on the north edge.
CASES = $(CURDIR)/tests/cases/floorplan
CI_BANK_RESULTS = $(CI_WORK)/tsr_bank/results/$(PLATFORM)/tsr_bank
CASE_FLOW = $(ORFS) WORK_HOME=$(CI_WORK)/tsr_bank LIMITS_FILE=$(CURDIR)/signoff/tsr_bank.limits.toml
ci-floorplan:
	$(CI_BANK) check-floorplan-bank
	if $(CASE_FLOW) DESIGN_CONFIG=$(CASES)/bank_routing_layer.mk \
	    run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_routing_layer; then \
	  echo "the floorplan check passed a bank routed above Metal5"; exit 1; fi
	mkdir -p $(CI_BANK_RESULTS)/pins_north
	cp $(CI_BANK_RESULTS)/base/3_1_place_gp_skip_io.odb $(CI_BANK_RESULTS)/base/2_floorplan.sdc $(CI_BANK_RESULTS)/pins_north/
	$(CASE_FLOW) DESIGN_CONFIG=$(CASES)/bank_pins_north.mk do-3_2_place_iop
	if $(CASE_FLOW) DESIGN_CONFIG=$(CASES)/bank_pins_north.mk \
	    run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_pins_north; then \
	  echo "the floorplan check passed a bank with its pins on the north edge"; exit 1; fi

.PHONY: check-floorplan-bank
check-floorplan-bank:
	$(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
