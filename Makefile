# Keighley-TSR implementation. Every result is rebuilt from committed files
# into build/, which holds nothing that a target may assume.

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
SIGNOFF ?= signoff
# Runs repeat exactly at a fixed thread count: the release runs at eight.
# The locked decap makes detailed routing two to six times slower (R24).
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
bank: bank-final bank-spef bank-views
top: top-final top-spef

# BANK
.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-eco bank-final bank-spef bank-report bank-views
bank-synth:
	$(BANK_FLOW) synth
bank-floorplan:
	$(BANK_FLOW) floorplan
bank-place:
	$(BANK_FLOW) place
# The tree step repairs functional timing; shift-mode hold follows in a
# session of its own and replaces 4_cts.odb.
bank-cts:
	$(BANK_FLOW) cts
	if [ ! $(BANK_RESULTS)/4_2_shift_hold.odb -nt $(BANK_RESULTS)/4_1_cts.odb ]; then \
	  $(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold; fi
bank-route: bank-cts
	$(BANK_FLOW) route

# Hold misses left after routing are repaired on the routed database, one
# session a mode, before the finish step writes 6_final. Each pass replaces
# 5_route.odb and then leaves its stamp, 5_4_eco_NAME.done. A stopped ECO
# goes on at the first pass whose stamp is older than the one before it
# (than 5_3_fillcell.odb for the first pass, which starts from that
# database).
ECO_PASSES = previous=$$results/5_3_fillcell.odb; \
  pass() { stamp=$$results/5_4_eco_$$1.done; shift; \
    if [ ! $$stamp -nt $$previous ]; then \
      if [ $$previous = $$results/5_3_fillcell.odb ]; then cp $$previous $$results/5_route.odb; fi; \
      "$$@" || exit 1; touch $$stamp; fi; \
    previous=$$stamp; }
BANK_ECO_MODES = func
bank-eco: bank-route
	results=$(BANK_RESULTS); $(ECO_PASSES); \
	for mode in $(BANK_ECO_MODES); do \
	  pass $$mode $(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_$$mode \
	    ECO_SDC=$(CURDIR)/constraints/tsr_bank.$$mode.sdc; \
	done
bank-final: bank-eco
	$(BANK_FLOW) finish
# Parasitics of each corner, as sign-off scales them, for the views and the
# own reports
bank-spef:
	$(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/corner_spef.tcl RUN_LOG_NAME_STEM=6_corner_spef \
	  SPEF_DB=$(BANK_RESULTS)/6_final.odb SPEF_STEM=$(BANK_RESULTS)/6_final
bank-report: bank-place
	$(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=placed_report

# Views of the bank for the top, one corner to a session, from the stage that
# VIEW_STAGE names (3_place for CI's early top, 6_final for the release)
VIEW_STAGE ?= 6_final
bank-views:
	for corner in slow typ fast; do \
	  $(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(BANK_WORK)/views || exit 1; \
	done

# TOP
.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-spef top-report
top-synth:
	$(TOP_FLOW) synth
top-floorplan:
	$(TOP_FLOW) floorplan
top-place:
	$(TOP_FLOW) place
top-cts:
	$(TOP_FLOW) cts
	if [ ! $(TOP_RESULTS)/4_2_shift_hold.odb -nt $(TOP_RESULTS)/4_1_cts.odb ]; then \
	  $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold; fi
top-route: top-cts
	$(TOP_FLOW) route
# The first pass makes the edits of eco_fix.tcl and repairs nothing, and the
# second removes the hold buffers whose paths keep far more slack than the
# margin (eco_trim.tcl). The shift and func passes then repair on a fresh
# extraction, func last, setup to ECO_SETUP_MARGIN (flow/tsr_top/config.mk).
# The trim runs again on what they inserted, since the shift pass delayed
# some endpoints at more than one point (R18c), and a pass repairs only
# capacitance, slew and fanout, on the nets that the repairs created. A last
# trim then times the result on a fresh extraction: the second trim charges
# each removal to its shift endpoint, and in R19 it left two buffers on
# endpoints that it had charged already, which a trim of R19's final
# database removed (R21t).
TOP_ECO_MODES = shift func
top-eco: top-route
	results=$(TOP_RESULTS); $(ECO_PASSES); \
	pass fix $(TOP_ECO_FIX); \
	pass trim $(TOP_ECO_TRIM); \
	for mode in $(TOP_ECO_MODES); do \
	  pass $$mode $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_$$mode \
	    ECO_SDC=$(CURDIR)/constraints/tsr_top.$$mode.sdc; \
	done; \
	pass trim_last $(TOP_ECO_TRIM) RUN_LOG_NAME_STEM=5_4_eco_trim_last; \
	pass clean $(TOP_ECO_CLEAN); \
	pass trim_final $(TOP_ECO_TRIM) RUN_LOG_NAME_STEM=5_4_eco_trim_final
TOP_ECO_CLEAN = $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_clean \
  ECO_SDC=$(CURDIR)/constraints/tsr_top.func.sdc ECO_DESIGN_ONLY=1
TOP_ECO_FIX = $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_fix \
  ECO_SDC=$(CURDIR)/constraints/tsr_top.func.sdc ECO_EDIT_TCL=$(CURDIR)/flow/scripts/eco_fix.tcl ECO_EDIT_ONLY=1
TOP_ECO_TRIM = $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_trim \
  ECO_SDC=$(CURDIR)/constraints/tsr_top.func.sdc ECO_EDIT_TCL=$(CURDIR)/flow/scripts/eco_trim.tcl ECO_EDIT_ONLY=1
.PHONY: top-eco-fix top-eco-trim top-eco-clean
top-eco-fix:
	$(TOP_ECO_FIX)
top-eco-trim:
	$(TOP_ECO_TRIM)
top-eco-clean:
	$(TOP_ECO_CLEAN)
top-final: top-eco
	$(TOP_FLOW) finish

# FUNCTIONAL ECO
# For a top routed from RTL older than a mend that changes only a few
# registers' next state: the mended RTL is synthesized in a folder of its own,
# function_patch.py copies those registers' cones from it, and a pass of the
# routed ECO (eco_function.tcl) puts them into 5_route.odb, with repair of
# capacitance, slew and fanout. The finish step then writes 6_final, and the
# new netlist takes the place of 1_2_yosys.v, against which sign-off proves
# the final netlist. It keeps the old file's date, so that the flow does not
# run again from synthesis. A top routed from the mended RTL needs none of it.
FUNCTION_WORK = $(CURDIR)/build/tsr_top_resynth
FUNCTION_NETLIST = $(FUNCTION_WORK)/results/$(PLATFORM)/tsr_top/base/1_2_yosys.v
FUNCTION_REGISTERS = 'u_recorder_write.rec_wptr[0]$$_DFFE_PN0P_' 'u_control.u_reset_control.u_rec_fe.unserved$$_DFFE_PN0P_'
.PHONY: top-function-eco
top-function-eco:
	$(MAKE) --no-print-directory top-synth TOP_WORK=$(FUNCTION_WORK)
	python3 flow/scripts/function_patch.py --netlist $(FUNCTION_NETLIST) --out $(TOP_RESULTS)/5_4_eco_function.patch \
	  $(FUNCTION_REGISTERS)
	if [ ! $(TOP_RESULTS)/5_4_eco_function.done -nt $(TOP_RESULTS)/5_4_eco_trim_final.done ]; then \
	  $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_function \
	    ECO_SDC=$(CURDIR)/constraints/tsr_top.func.sdc ECO_EDIT_TCL=$(CURDIR)/flow/scripts/eco_function.tcl ECO_DESIGN_ONLY=1 \
	    FUNCTION_PATCH=$(TOP_RESULTS)/5_4_eco_function.patch && touch $(TOP_RESULTS)/5_4_eco_function.done; fi
	$(TOP_FLOW) finish
	$(MAKE) --no-print-directory top-spef
	cmp -s $(FUNCTION_NETLIST) $(TOP_RESULTS)/1_2_yosys.v || { \
	  cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys_before_function_eco.v; \
	  cp $(FUNCTION_NETLIST) $(TOP_RESULTS)/1_2_yosys.v; \
	  touch -r $(TOP_RESULTS)/1_2_yosys_before_function_eco.v $(TOP_RESULTS)/1_2_yosys.v; }
top-spef:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/corner_spef.tcl RUN_LOG_NAME_STEM=6_corner_spef \
	  SPEF_DB=$(TOP_RESULTS)/6_final.odb SPEF_STEM=$(TOP_RESULTS)/6_final
top-report: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=placed_report

# SIGN-OFF
# Both levels from the RTL to GDS, ECOs included, the sign-off command at each
# level with its figures recorded in runs/signoff.csv, then the project's own
# scripts. It takes hours and runs outside CI. Steps that need each other's
# results wait; the bank's sign-off runs beside the top's flow, and the own
# scripts beside the top's sign-off. Every step runs, each with its log in
# build/logs, and the last line counts the failures.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS = $(CURDIR)/build/logs
SIGNOFF_OWN = reset-sim reset-sim-bad scan-sim-bank scan-sim-top scan-sim-bad \
  bank-clock-report top-clock-report bank-hold-report top-hold-report top-clock-pairs utilization-report flat-timing reports-bad
.PHONY: signoff signoff-bank signoff-top $(SIGNOFF_OWN)
signoff:
	mkdir -p $(SIGNOFF_LOGS)
	@step() { if $(MAKE) --no-print-directory $$1 > $(SIGNOFF_LOGS)/$$1.log 2>&1; then echo "=== $$1 passed"; \
	  else echo "=== $$1 FAILED (build/logs/$$1.log)"; return 1; fi; }; \
	failed=0; \
	step bank || failed=$$((failed + 1)); \
	step signoff-bank & bank_signoff=$$!; \
	step top || failed=$$((failed + 1)); \
	wait $$bank_signoff || failed=$$((failed + 1)); \
	step signoff-top & top_signoff=$$!; \
	for own in $(SIGNOFF_OWN); do step $$own || failed=$$((failed + 1)); done; \
	wait $$top_signoff || failed=$$((failed + 1)); \
	for level in bank top; do grep -E '^(PASS|FAIL|N/A|SIGNOFF|figures| +(fail|note))' $(SIGNOFF_LOGS)/signoff-$$level.log; done; \
	echo "$$failed steps failed"; \
	test $$failed -eq 0
signoff-bank:
	$(SIGNOFF) run signoff/tsr_bank.toml -j $(SIGNOFF_JOBS) --record
signoff-top:
	$(SIGNOFF) run signoff/tsr_top.toml -j $(SIGNOFF_JOBS) --record

# DECAP CAPACITANCE
# The kit's decap cells at 1 MHz and each corner's supply and temperature,
# from its standard-cell netlist and transistor models
DECAP_CORNERS = tt:1.20:25 ss:1.08:125 ff:1.32:-40
.PHONY: decap-capacitance
decap-capacitance:
	mkdir -p build/decap
	for entry in $(DECAP_CORNERS); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  sed -e "s|PDK_ROOT|$(PDK_ROOT)|g; s|CORNER|$$1|; s|TEMPERATURE|$$3|; s|SUPPLY|$$2|g" scripts/decap_capacitance.cir \
	    > build/decap/decap_$$1.cir; \
	  ngspice -b build/decap/decap_$$1.cir > build/decap/decap_$$1.log 2>&1 || { cat build/decap/decap_$$1.log; exit 1; }; \
	  grep -q '^decap_8_ff = ' build/decap/decap_$$1.log || { cat build/decap/decap_$$1.log; exit 1; }; \
	  echo "$$1 $$2 V $$3 C: $$(grep -E '^decap_[48]_ff = ' build/decap/decap_$$1.log | tr '\n' ' ')"; \
	done

# CHECKS
.PHONY: bank-early top-early check-floorplan pictures
bank-early:
	$(SIGNOFF) run signoff/tsr_bank.toml --early $(BANK_RESULTS)/3_place.odb --out build/signoff-early-bank
top-early:
	$(SIGNOFF) run signoff/tsr_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff-early-top
check-floorplan:
	$(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Small pictures of the routed levels for runs/, from each level's 6_final.def
PICTURE_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_*x32_c2_bm_bist.lef)
pictures:
	klayout -zz -r scripts/layout_image.py -rd def=$(BANK_RESULTS)/6_final.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd out=runs/tsr_bank_routed.png
	klayout -zz -r scripts/layout_image.py -rd def=$(TOP_RESULTS)/6_final.def \
	  -rd lefs="$(PICTURE_LEFS) $(BANK_WORK)/views/tsr_bank.lef" -rd out=runs/tsr_top_routed.png

# CONTINUOUS INTEGRATION
# The bank is built through placement, its views written and the top
# synthesized, all in build/ci. Two chains run side by side: the sign-off
# command's checks of the RTL, bench, coverage and mutants at both levels, and
# the flow with the checks that read its results. Every step runs, its log in
# build/ci/logs, printed once the step ends; the last line counts them.
CI_WORK = $(CURDIR)/build/ci
CI_LOGS = $(CI_WORK)/logs
CI_BANK = $(MAKE) --no-print-directory BANK_WORK=$(CI_WORK)/tsr_bank TOP_WORK=$(CI_WORK)/tsr_top
CI_CHECKS = ci-signoff-bank ci-signoff-top unit-tests
CI_FLOW = ci-flow ci-early-bank ci-early-top ci-floorplan
CI_STEPS = $(CI_CHECKS) $(CI_FLOW)
CI_JOBS = 10

.PHONY: ci $(CI_STEPS)
ci:
	mkdir -p $(CI_LOGS)
	@chain() { failed=0; for step in "$$@"; do \
	    if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then status=passed; \
	    else status=FAILED; failed=$$((failed + 1)); fi; \
	    { echo "=== $$step"; cat $(CI_LOGS)/$$step.log; echo "=== $$step $$status"; } > $(CI_LOGS)/$$step.out; \
	    cat $(CI_LOGS)/$$step.out; done; return $$failed; }; \
	chain $(CI_CHECKS) & checks=$$!; \
	chain $(CI_FLOW); flow_failed=$$?; \
	wait $$checks; checks_failed=$$?; \
	failed=$$((flow_failed + checks_failed)); \
	echo "$$(( $(words $(CI_STEPS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Every unit bench in tests/unit, each with its log in build/unit
UNIT_BENCHES = $(sort $(notdir $(basename $(wildcard tests/unit/run_*.sh))))
.PHONY: unit-tests
unit-tests:
	mkdir -p build/unit
	failed=0; for bench in $(UNIT_BENCHES); do \
	  if sh tests/unit/$$bench.sh > build/unit/$$bench.log 2>&1; then echo "$$bench passed"; \
	  else echo "$$bench FAILED"; tail -n 20 build/unit/$$bench.log; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

ci-signoff-bank:
	$(SIGNOFF) run signoff/tsr_bank.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/ci/signoff-bank
ci-signoff-top:
	$(SIGNOFF) run signoff/tsr_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/ci/signoff-top
ci-flow:
	$(CI_BANK) bank-place
	$(CI_BANK) bank-views VIEW_STAGE=3_place
	$(CI_BANK) top-synth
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

# OWN SIMULATIONS
# Four-state reset simulation of the RTL in Icarus, and scan shift through
# every chain of the final netlists. A netlist that is missing is written from
# the level's 6_final.odb into build/sims.
SIMS = $(CURDIR)/build/sims
RESET_CASES = tests/cases/reset
SCAN_CASES = tests/cases/scan
BANK_CHAINS = 4
TOP_CHAINS = 24
BANK_NETLIST ?= $(firstword $(wildcard $(BANK_RESULTS)/6_final.v) $(BANK_RESULTS)/6_final.odb)
TOP_NETLIST ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.v) $(TOP_RESULTS)/6_final.odb)

.PHONY: reset-sim reset-sim-bad scan-sim-bank scan-sim-top scan-sim-bad
reset-sim:
	python3 scripts/reset_sim.py bank top

# Each bad case leaves one control flop without reset. The run must stop on
# the unknown output (status 1), not on a patch or compile failure (status 2).
reset-sim-bad:
	mkdir -p $(SIMS)
	status=0; python3 scripts/reset_sim.py bank --patch $(RESET_CASES)/bank_result_last.patch \
	  > $(SIMS)/reset_bad_bank.log 2>&1 || status=$$?; cat $(SIMS)/reset_bad_bank.log; \
	test $$status -eq 1 && grep -q "UNKNOWN res_last after release" $(SIMS)/reset_bad_bank.log || \
	  { echo "the reset simulation missed res_last without reset"; exit 1; }
	status=0; python3 scripts/reset_sim.py top --patch $(RESET_CASES)/replay_read_valid.patch \
	  > $(SIMS)/reset_bad_top.log 2>&1 || status=$$?; cat $(SIMS)/reset_bad_top.log; \
	test $$status -eq 1 && grep -q "UNKNOWN rp_tvalid after release" $(SIMS)/reset_bad_top.log || \
	  { echo "the reset simulation missed the replay read valid without reset"; exit 1; }

scan-sim-bank:
	sh scripts/scan_shift.sh bank $(BANK_NETLIST) $(BANK_CHAINS)
scan-sim-top:
	sh scripts/scan_shift.sh top $(TOP_NETLIST) $(TOP_CHAINS) $(BANK_NETLIST)

# The hand-stitched cases must pass with the lengths their structure gives.
# Chain 1 of the bank case crosses a three-buffer clock branch, where the
# kit's zero-delay models would drop a bit and give 2. The top case's lockup
# latches hold no bit, so its bank chains measure the bank's lengths plus the
# exit flop. The crossed copy must fail on chain 1 alone.
scan-sim-bad:
	mkdir -p $(SIMS)
	sh scripts/scan_shift.sh bank $(SCAN_CASES)/bank.v 2 > $(SIMS)/scan_case_bank.log 2>&1; \
	status=$$?; cat $(SIMS)/scan_case_bank.log; test $$status -eq 0 && \
	grep -q "chain 0: length 6 " $(SIMS)/scan_case_bank.log && grep -q "chain 1: length 3 " $(SIMS)/scan_case_bank.log || \
	  { echo "the scan shift simulation failed the good bank case"; exit 1; }
	sh scripts/scan_shift.sh top $(SCAN_CASES)/top.v 6 $(SCAN_CASES)/bank.v > $(SIMS)/scan_case_top.log 2>&1; \
	status=$$?; cat $(SIMS)/scan_case_top.log; test $$status -eq 0 && \
	for chain in 0:7 1:4 2:7 3:4 4:2 5:3; do \
	  grep -q "chain $${chain%:*}: length $${chain#*:} " $(SIMS)/scan_case_top.log || status=1; done; \
	test $$status -eq 0 || { echo "the scan shift simulation failed the good top case"; exit 1; }
	sh scripts/scan_shift.sh bank $(SCAN_CASES)/bank_crossed.v 2 > $(SIMS)/scan_case_crossed.log 2>&1; \
	status=$$?; cat $(SIMS)/scan_case_crossed.log; test $$status -eq 1 && \
	grep -q "chain 1: FAIL, carries the pattern of chain 0" $(SIMS)/scan_case_crossed.log && \
	! grep -q "chain 0: FAIL" $(SIMS)/scan_case_crossed.log || \
	  { echo "the scan shift simulation passed a crossed chain"; exit 1; }

# PHYSICAL REPORTS
# Clock arrival, hold buffers, utilization and flat timing from the project's
# own scripts, on the latest complete database of each level. A stage counts
# once its step's log ends with the flow's Elapsed line and its copy matches
# that step's database, so a database still being written is never read.
REPORTS = $(CURDIR)/build/reports
REPORT_THREADS = 2
BANK_LOGS = $(BANK_WORK)/logs/$(PLATFORM)/tsr_bank/base
TOP_LOGS = $(TOP_WORK)/logs/$(PLATFORM)/tsr_top/base
latest_stage = $(shell for entry in 6_final:6_report:6_final 5_route:5_3_fillcell:5_3_fillcell 4_cts:4_1_cts:4_1_cts; do \
  set -- $$(echo $$entry | tr : ' '); \
  if [ -f $(1)/$$1.odb ] && tail -n 5 $(2)/$$2.log 2>/dev/null | grep -q '^Elapsed time' && cmp -s $(1)/$$1.odb $(1)/$$3.odb; then \
    echo $$1; break; fi; done)
BANK_REPORT = $(BANK_FLOW) NUM_CORES=$(REPORT_THREADS) LOG_DIR=$(REPORTS)/tsr_bank REPORTS_DIR=$(REPORTS)/tsr_bank \
  FLOW_LOG_DIR=$(BANK_LOGS) REPORT_STAGE=$(call latest_stage,$(BANK_RESULTS),$(BANK_LOGS)) run
TOP_REPORT = $(TOP_FLOW) NUM_CORES=$(REPORT_THREADS) LOG_DIR=$(REPORTS)/tsr_top REPORTS_DIR=$(REPORTS)/tsr_top \
  FLOW_LOG_DIR=$(TOP_LOGS) REPORT_STAGE=$(call latest_stage,$(TOP_RESULTS),$(TOP_LOGS)) run

.PHONY: bank-clock-report top-clock-report bank-hold-report top-hold-report top-clock-pairs utilization-report flat-timing reports-bad
bank-clock-report:
	rm -f $(REPORTS)/tsr_bank/clock_func.txt $(REPORTS)/tsr_bank/clock_shift.txt
	status=0; for mode in func shift; do \
	  $(BANK_REPORT) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$$mode REPORT_MODE=$$mode || status=1; \
	done; exit $$status

# The flat insertion to bank flops adds the bank's own figures, so the bank's
# report runs first; its verdict is that of bank-clock-report.
top-clock-report:
	-$(MAKE) --no-print-directory bank-clock-report
	status=0; for mode in func shift; do \
	  $(TOP_REPORT) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$$mode REPORT_MODE=$$mode \
	    BANK_CLOCK_DIR=$(REPORTS)/tsr_bank || status=1; \
	done; exit $$status

bank-hold-report:
	$(BANK_REPORT) RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers
top-hold-report:
	$(TOP_REPORT) RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers

# Timed endpoints of every pair of the functional clocks, in the SDC that
# CLOCK_PAIRS_SDC names or else the top's own
top-clock-pairs:
	$(TOP_REPORT) RUN_SCRIPT=$(CURDIR)/scripts/clock_pairs.tcl RUN_LOG_NAME_STEM=clock_pairs \
	  $(if $(CLOCK_PAIRS_SDC),CLOCK_PAIRS_SDC=$(abspath $(CLOCK_PAIRS_SDC)))

utilization-report:
	status=0; \
	$(BANK_REPORT) RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl RUN_LOG_NAME_STEM=utilization || status=1; \
	$(TOP_REPORT) RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl RUN_LOG_NAME_STEM=utilization || status=1; \
	exit $$status

# Flat timing of the final netlists and parasitics, one corner to a session:
# setup and hold at slow, hold at typ and fast. CORNER in a SPEF path stands
# for the corner's name. FLAT_OPTIONS=--no-spef with
# other netlists gives development figures without parasitics.
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final_CORNER.spef
FLAT_BANK_SPEF ?= $(BANK_RESULTS)/6_final_CORNER.spef
FLAT_OPTIONS ?=
FLAT_DIR ?= $(REPORTS)/flat
flat_session = printf 'set argv {%s}\nsource %s\n' \
  "--corner $(2) --sdc $(CURDIR)/constraints/tsr_top.$(1).sdc --top-netlist $(3) --bank-netlist $(4) \
  --top-spef $(subst CORNER,$(2),$(FLAT_TOP_SPEF)) --bank-spef $(subst CORNER,$(2),$(FLAT_BANK_SPEF)) --platform-dir $(FLOW_HOME)/platforms/$(PLATFORM) \
  --report-dir $(5) $(6)" $(CURDIR)/scripts/flat_timing.tcl > $(5)/flat_$(1)_$(2).tcl; \
  sta -no_init -no_splash -threads $(REPORT_THREADS) -exit $(5)/flat_$(1)_$(2).tcl > $(5)/flat_$(1)_$(2).log 2>&1
flat-timing:
	mkdir -p $(FLAT_DIR)
	status=0; for mode in func shift; do for corner in slow typ fast; do \
	  $(call flat_session,$${mode},$${corner},$(FLAT_TOP_NETLIST),$(FLAT_BANK_NETLIST),$(FLAT_DIR),$(FLAT_OPTIONS)) || status=1; \
	  grep -v '^\(Warning\|Info\)' $(FLAT_DIR)/flat_$${mode}_$$corner.log; \
	done; done; exit $$status

# Each report must fail on its bad case in tests/cases/reports, a scratch
# copy of a real database edited there, and fail for the case's own reason.
# The clock report runs its case in both modes, because skew is judged in both,
# and a top case in shift, where the spread over the four trees is judged. That
# case edits the top's final database, whose own report passes: on the tree
# step's placement estimates a far clk_fe flop alone broke the spread (R13).
# The flat case takes the top's final netlist, or one written from its latest
# database (3_place before the tree), and must report the slow read path among
# its worst paths. The lockup case turns the top's latches to the phase open
# while clk_dsp is low and must fail the lockup hold in shift.
BAD = $(REPORTS)/bad
REPORT_CASES = $(CURDIR)/tests/cases/reports
CASE_EDIT = openroad -exit -no_init -no_splash -threads $(REPORT_THREADS)
BAD_BANK = $(BANK_FLOW) NUM_CORES=$(REPORT_THREADS) REPORT_STAGE=4_cts run
reports-bad:
	mkdir -p $(BAD)
	SOURCE_ODB=$(BANK_RESULTS)/4_cts.odb BAD_ODB=$(BAD)/late_clock.odb $(CASE_EDIT) $(REPORT_CASES)/late_clock.tcl
	for mode in func shift; do \
	  if $(BAD_BANK) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=late_clock_$$mode REPORT_MODE=$$mode \
	      REPORT_ODB=$(BAD)/late_clock.odb LOG_DIR=$(BAD)/late_clock REPORTS_DIR=$(BAD)/late_clock; then \
	    echo "the clock report passed a bank with one late register in $$mode"; exit 1; fi; \
	  grep -q '^FAIL: skew of clk_dsp at slow .*u_peak.bin_2' $(BAD)/late_clock/clock_$$mode.txt || \
	    { echo "the clock report missed the late register in $$mode"; exit 1; }; \
	done
	SOURCE_ODB=$(BANK_RESULTS)/4_cts.odb BAD_ODB=$(BAD)/far_sink.odb $(CASE_EDIT) $(REPORT_CASES)/far_sink.tcl
	if $(BAD_BANK) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=far_sink_func REPORT_MODE=func \
	    REPORT_ODB=$(BAD)/far_sink.odb LOG_DIR=$(BAD)/far_sink REPORTS_DIR=$(BAD)/far_sink; then \
	  echo "the clock report passed a bank with a register 600 um from its leaf buffer"; exit 1; fi
	grep -q '^FAIL: leaf wire of clk_dsp .*u_sequencer.block_count' $(BAD)/far_sink/clock_func.txt || \
	  { echo "the clock report missed the far register"; exit 1; }
	SOURCE_ODB=$(BANK_RESULTS)/4_cts.odb BAD_ODB=$(BAD)/excess_hold.odb $(CASE_EDIT) $(REPORT_CASES)/excess_hold.tcl
	if $(BAD_BANK) RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=excess_hold \
	    REPORT_ODB=$(BAD)/excess_hold.odb LOG_DIR=$(BAD)/excess_hold REPORTS_DIR=$(BAD)/excess_hold; then \
	  echo "the hold buffer report passed a bank with 5,000 extra hold buffers"; exit 1; fi
	grep -q '^FAIL: hold buffers take .* of the standard-cell area, over 8%' $(BAD)/excess_hold/hold_buffers.txt || \
	  { echo "the hold buffer report failed for another reason"; exit 1; }
	SOURCE_ODB=$(BANK_RESULTS)/4_cts.odb BAD_ODB=$(BAD)/bank_without_fft.odb $(CASE_EDIT) $(REPORT_CASES)/bank_without_fft.tcl
	if $(BAD_BANK) RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl RUN_LOG_NAME_STEM=bank_without_fft \
	    REPORT_ODB=$(BAD)/bank_without_fft.odb LOG_DIR=$(BAD)/bank_without_fft REPORTS_DIR=$(BAD)/bank_without_fft; then \
	  echo "the utilization report passed a bank without its FFT"; exit 1; fi
	grep -q '^FAIL: utilization [1-4][0-9]\.[0-9]*% is more than 2 points from 56%' $(BAD)/bank_without_fft/utilization.txt || \
	  { echo "the utilization report failed for another reason"; exit 1; }
	SOURCE_ODB=$(BANK_RESULTS)/6_final.odb BAD_ODB=$(BAD)/decap_removed.odb $(CASE_EDIT) $(REPORT_CASES)/decap_removed.tcl
	if $(BANK_FLOW) NUM_CORES=$(REPORT_THREADS) REPORT_STAGE=6_final run RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl \
	    RUN_LOG_NAME_STEM=decap_removed REPORT_ODB=$(BAD)/decap_removed.odb LOG_DIR=$(BAD)/decap_removed \
	    REPORTS_DIR=$(BAD)/decap_removed; then \
	  echo "the utilization report passed a bank whose decap the ECO removed"; exit 1; fi
	grep -q "^FAIL: decap 0.000 nF is under the plan's" $(BAD)/decap_removed/utilization.txt || \
	  { echo "the utilization report missed the removed decap"; exit 1; }
	SOURCE_ODB=$(BANK_RESULTS)/6_final.odb BAD_ODB=$(BAD)/spare_used.odb $(CASE_EDIT) $(REPORT_CASES)/spare_used.tcl
	if $(BANK_FLOW) NUM_CORES=$(REPORT_THREADS) REPORT_STAGE=6_final run RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl \
	    RUN_LOG_NAME_STEM=spare_used REPORT_ODB=$(BAD)/spare_used.odb LOG_DIR=$(BAD)/spare_used \
	    REPORTS_DIR=$(BAD)/spare_used; then \
	  echo "the utilization report passed a bank with a spare removed and one connected"; exit 1; fi
	grep -q '^FAIL: [0-9]* spare sg13g2_inv_2, plan' $(BAD)/spare_used/utilization.txt && \
	grep -q '^FAIL: spare spare_c001_nand2_2_2/A is connected to ' $(BAD)/spare_used/utilization.txt || \
	  { echo "the utilization report missed the removed or the connected spare"; exit 1; }
	SOURCE_ODB=$(TOP_RESULTS)/2_floorplan.odb BAD_ODB=$(BAD)/top_wide_channel.odb $(CASE_EDIT) $(REPORT_CASES)/top_wide_channel.tcl
	if $(TOP_FLOW) NUM_CORES=$(REPORT_THREADS) REPORT_STAGE=2_floorplan run RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl \
	    RUN_LOG_NAME_STEM=top_wide_channel REPORT_ODB=$(BAD)/top_wide_channel.odb LOG_DIR=$(BAD)/top_wide_channel \
	    REPORTS_DIR=$(BAD)/top_wide_channel; then \
	  echo "the utilization report passed a top with an 80 um channel"; exit 1; fi
	grep -q '^FAIL: channel between u_bank2 and u_bank3 is 80.00 um' $(BAD)/top_wide_channel/utilization.txt || \
	  { echo "the utilization report missed the wide channel"; exit 1; }
	mkdir -p $(BAD)/slow_path
	SOURCE_ODB=$(BANK_RESULTS)/4_cts.odb BAD_NETLIST=$(BAD)/slow_path/tsr_bank.v $(CASE_EDIT) $(REPORT_CASES)/slow_path.tcl
	top_stage=$(call latest_stage,$(TOP_RESULTS),$(TOP_LOGS)); \
	if [ -f $(FLAT_TOP_NETLIST) ]; then cp $(FLAT_TOP_NETLIST) $(BAD)/slow_path/tsr_top.v; \
	else SOURCE_ODB=$(TOP_RESULTS)/$${top_stage:-3_place}.odb NETLIST=$(BAD)/slow_path/tsr_top.v \
	  $(CASE_EDIT) $(REPORT_CASES)/write_netlist.tcl; fi
	if $(call flat_session,func,slow,$(BAD)/slow_path/tsr_top.v,$(BAD)/slow_path/tsr_bank.v,$(BAD)/slow_path,--no-spef); then \
	  echo "flat timing passed a bank with a slow read path"; exit 1; fi
	grep -q '^FAIL: setup WNS .* register to register' $(BAD)/slow_path/flat_func_slow.log && grep -q 'slow_path_15' $(BAD)/slow_path/flat_func_slow.rpt || \
	  { echo "flat timing missed the slow read path"; exit 1; }
	mkdir -p $(BAD)/lockup_low
	top_stage=$(call latest_stage,$(TOP_RESULTS),$(TOP_LOGS)); \
	SOURCE_ODB=$(TOP_RESULTS)/$${top_stage:-3_place}.odb BAD_ODB=$(BAD)/lockup_low.odb $(CASE_EDIT) $(REPORT_CASES)/lockup_low.tcl
	SOURCE_ODB=$(BAD)/lockup_low.odb NETLIST=$(BAD)/lockup_low/tsr_top.v $(CASE_EDIT) $(REPORT_CASES)/write_netlist.tcl
	if $(call flat_session,shift,fast,$(BAD)/lockup_low/tsr_top.v,$(FLAT_BANK_NETLIST),$(BAD)/lockup_low,--no-spef); then \
	  echo "flat timing passed a top whose lockup latches open while clk_dsp is low"; exit 1; fi
	grep -q '^FAIL: lockup hold .* from scan_lockup_[0-9]* to u_bank' $(BAD)/lockup_low/flat_shift_fast.log || \
	  { echo "flat timing missed the lockup latches open while clk_dsp is low"; exit 1; }
	SOURCE_ODB=$(TOP_RESULTS)/6_final.odb BAD_ODB=$(BAD)/late_tree.odb $(CASE_EDIT) $(REPORT_CASES)/late_tree.tcl
	if $(TOP_FLOW) NUM_CORES=$(REPORT_THREADS) REPORT_STAGE=6_final run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	    RUN_LOG_NAME_STEM=late_tree_shift REPORT_MODE=shift REPORT_ODB=$(BAD)/late_tree.odb BANK_CLOCK_DIR=$(REPORTS)/tsr_bank \
	    LOG_DIR=$(BAD)/late_tree REPORTS_DIR=$(BAD)/late_tree; then \
	  echo "the clock report passed a top whose replay tree is sixteen buffers late"; exit 1; fi
	grep -q '^FAIL: spread of scan_clk over the top trees at fast .*latest u_re\(play\|corder_mem\.[^ ]*/B_CLK\)' $(BAD)/late_tree/clock_shift.txt || \
	  { echo "the clock report missed the late replay tree"; exit 1; }
	mkdir -p $(BAD)/clock_pairs
	grep -v -F -e '[get_clocks clk_fe] -to [get_clocks clk_rp]' -e '[get_clocks clk_rp] -to [get_clocks clk_fe]' \
	  $(CURDIR)/constraints/tsr_top.func.sdc > $(BAD)/clock_pairs/tsr_top.func.sdc
	top_stage=$(call latest_stage,$(TOP_RESULTS),$(TOP_LOGS)); top_stage=$${top_stage:-3_place}; \
	if $(TOP_FLOW) NUM_CORES=$(REPORT_THREADS) REPORT_STAGE=$$top_stage run RUN_SCRIPT=$(CURDIR)/scripts/clock_pairs.tcl \
	    RUN_LOG_NAME_STEM=clock_pairs CLOCK_PAIRS_SDC=$(BAD)/clock_pairs/tsr_top.func.sdc REPORT_ODB=$(TOP_RESULTS)/$$top_stage.odb \
	    LOG_DIR=$(BAD)/clock_pairs REPORTS_DIR=$(BAD)/clock_pairs; then \
	  echo "the clock pair report passed a top without bounds between clk_fe and clk_rp"; exit 1; fi
	grep -q '^FAIL: clk_fe to clk_rp: .* timed by clock edges' $(BAD)/clock_pairs/clock_pairs.txt || \
	  { echo "the clock pair report missed the crossing from clk_fe to clk_rp"; exit 1; }
	@echo "every report failed on its bad case"

# HAND-OFF VIEWS
# The views of both levels from their final databases, a folder for each level
# in HANDOFF_DIR. Each timing model is written in a session of its own with
# only its corner's libraries and SPEF, and a last session writes the netlists
# and reads the abstract and the models back. The SPEF, and the bank's views
# that the top's flow reads, are written again only where they are older than
# the final database, because new bank views would rebuild the top. The target
# fails when an abstract has an obstruction or a signal pin on TopMetal2,
# the receiver's grid layer.
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_THREADS = 2
HANDOFF_LEVELS = tsr_bank tsr_top
# Only supply pins may stand on TopMetal2: the check fails on an obstruction
# or a signal pin there, and on an abstract that can't be read.
grid_layer_free = awk '/^ *PIN /{pin = $$2; use = ""} /^ *USE /{use = $$2} /^ *OBS/{pin = "OBS"} \
  /LAYER TopMetal2 /{if (pin == "OBS" || use !~ /^(POWER|GROUND)/) {print FILENAME ": " pin " on TopMetal2"; bad = 1}} \
  END {if (NR == 0) print FILENAME ": empty"; exit bad || NR == 0}' $(1)
spef_current = (for corner in slow typ fast; do [ $(1)/6_final_$$corner.spef -nt $(1)/6_final.odb ] || exit 1; done)

.PHONY: handoff $(HANDOFF_LEVELS:%=handoff-%)
handoff:
	$(MAKE) --no-print-directory bank-final
	$(call spef_current,$(BANK_RESULTS)) || $(MAKE) --no-print-directory bank-spef
	[ $(BANK_WORK)/views/tsr_bank_fast.lib -nt $(BANK_RESULTS)/6_final.odb ] || $(MAKE) --no-print-directory bank-views
	$(MAKE) --no-print-directory top-final
	$(call spef_current,$(TOP_RESULTS)) || $(MAKE) --no-print-directory top-spef
	$(MAKE) --no-print-directory $(HANDOFF_LEVELS:%=handoff-%)
	for level in $(HANDOFF_LEVELS); do $(call grid_layer_free,$(HANDOFF_DIR)/$$level/$$level.lef) || exit 1; done
	ls -l $(HANDOFF_LEVELS:%=$(HANDOFF_DIR)/%)

handoff-tsr_bank: LEVEL_FLOW = $(BANK_FLOW)
handoff-tsr_bank: LEVEL_RESULTS = $(BANK_RESULTS)
handoff-tsr_top: LEVEL_FLOW = $(TOP_FLOW)
handoff-tsr_top: LEVEL_RESULTS = $(TOP_RESULTS)
$(HANDOFF_LEVELS:%=handoff-%): handoff-%:
	rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	cp $(LEVEL_RESULTS)/6_final.gds $(HANDOFF_DIR)/$*/$*.gds
	for corner in slow typ fast; do cp $(LEVEL_RESULTS)/6_final_$$corner.spef $(HANDOFF_DIR)/$*/$*_$$corner.spef || exit 1; done
	cp constraints/$*.func.sdc constraints/$*.shift.sdc $$(sed -n 's/^source //p' constraints/$*.*.sdc | sort -u) $(HANDOFF_DIR)/$*/
	for mode in func shift; do for corner in slow typ fast; do \
	  $(LEVEL_FLOW) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_DIR)/logs/$* run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=model_$${mode}_$$corner VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_STAGE=6_final \
	    VIEW_DIR=$(HANDOFF_DIR)/$* || exit 1; \
	done; done
	$(LEVEL_FLOW) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_DIR)/logs/$* run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff.tcl \
	  RUN_LOG_NAME_STEM=read_back VIEW_DIR=$(HANDOFF_DIR)/$*
