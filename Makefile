SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF ?= signoff
# Release 2.0 is built from the project's root. Release 1.2 is the metal-only
# fix on the layout of release 1.1 (eco/eco2.mk), which is the ECO on the
# layout of release 1.0 (eco/eco.mk), built from releases/1.0.
SIGNOFF_CONFIG = signoff/txls_r2.toml
SIGNOFF_CONFIG_1_2 = signoff/txls_eco2.toml
SIGNOFF_CONFIG_1_1 = signoff/txls_eco.toml
SIGNOFF_CONFIG_1_0 = signoff/txls.toml
SIGNOFF_FLAGS ?=

include tools/tools.mk
include flow/flow.mk
include flow/r2.mk
include flow/handoff.mk
include flow/handoff_clocks.mk
include flow/r2_handoff.mk
include flow/power.mk
include flow/port_arrivals.mk
include flow/recover.mk
include tools/equivalence.mk
-include formal/Makefile.inc
include tests/tests.mk
include tests/checks.mk
include eco/eco.mk
include eco/spares.mk
include eco/eco2.mk
include releases/releases.mk
include tests/faults.mk

.PHONY: ci ci-eco2 eco-early eco2-early bench test-model occ-sim occ-sim-bad early signoff signoff-1.2 signoff-1.1 signoff-1.0 runs-picture

# The landing check: the bench of the root's RTL with mutants and coverage, the rebuild of releases
# 1.0, 1.1 and 1.2 to their final DEF checksums with the checks of 1.2, and the flow of release 2.0
# through routing with its early constraints, floorplan and flow checks and its equivalence.
ci: bench fold-check fold-check-bad test-model eco2-test-model occ-sim occ-sim-bad fault-entries-check fault-entries-bad place early check-floorplan \
  check-floorplan-faults check-flow-bad four-state-bad check-latency-bad check-vt-bad check-clocks-bad eco-release eco-release-bad \
  eco2-release eco2-release-bad ci-eco2 eco2-final-check eco2-final-check-bad r2-final r2-early r2-check-floorplan r2-check-flow r2-equivalence

# checks of the fixed layout, with the files of release 1.2
ECO2_CI_CHECKS = eco2-early eco2-fix-check eco2-fix-check-bad eco2-check-fix-bad eco2-equivalence check-floorplan check-floorplan-spares-bad \
  check-flow check-clocks check-vt check-latency scan-shift scan-shift-bad eco2-four-state check-bumps check-bumps-bad \
  check-spares check-spares-bad

ci-eco2: eco2-final eco2-reference
	@for check in $(ECO2_CI_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO2_CHECK_VARS) || { echo "ci-eco2: $$check failed"; exit 1; }; \
	done

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

occ-sim:
	tests/run_occ.sh

# the controller simulation must reject a window of three pulses, a wait that ignores a change of test_mode
# and a capture stopped by a domain reset, each with the error of its own fault. The controller of releases
# 1.0 to 1.2 is the last case: it shuts its fast gate while the domain reset is low in test mode.
occ-sim-bad:
	tests/run_occ.sh --controller tests/cases/occ_bad_window.sv --seeds 1 --expect-error 'capture [0-9]+: 3 fast pulses, expected 2'
	tests/run_occ.sh --controller tests/cases/occ_bad_functional_wait.sv --seeds 1 --expect-error 'in the functional wait: fast pulse between test_mode rising and the wait after it fell again'
	tests/run_occ.sh --controller tests/cases/occ_bad_capture_wait.sv --seeds 1 --expect-error 'capture not cancelled by test_mode falling'
	tests/run_occ.sh --controller releases/1.0/rtl/clock_controller.sv --seeds 1 --expect-error 'rst_n low, first capture: 0 fast pulses, expected 2'

test-model:
	python3 -m unittest discover -s tests -p 'test_*.py'

# release 1.0 on its placement, releases 1.1 and 1.2 on their patched layouts
early: $(TXLS_BUILD)/place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_0) --early $< --out build/signoff/early

eco-early: $(ECO_BUILD)/patch.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_1) --early $< --out build/signoff/eco-early

eco2-early: $(ECO2_BUILD)/patch.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_2) --early $< --out build/signoff/eco2-early

# The whole sign-off of release 2.0 and the project's own checks, from whatever the build lacks up to
# the GDS and hand-off views of 2.0. The frozen check starts from the final DEF of release 1.2, so the
# releases before it are rebuilt and each is held to its checksum first.
R2_OWN_CHECKS = check-floorplan check-floorplan-spares-bad check-flow check-clocks check-vt check-latency scan-shift \
  four-state check-spares check-spares-bad check-bumps
R2_CHECK_VARS = CHECK_FLOORPLAN_DEF=$(R2_BUILD)/final.def CHECK_VT_LIMIT=6.8 SPARES_DEF=$(R2_BUILD)/final.def
R2_TOP_CHECKS = eco-release eco-release-bad eco2-release eco2-release-bad eco2-final-check eco2-final-check-bad \
  fold-check fold-check-bad r2-handoff-checks

signoff: r2-gds eco2-final-check r2-handoff eco2-handoff
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(R2_TOP_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	for check in $(R2_OWN_CHECKS); do \
	  $(R2_MAKE) $$check $(R2_CHECK_VARS) || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# The whole sign-off of release 1.2 and the project's own checks, from whatever
# the build lacks up to the GDS of the fix. The checks of the released layout
# read the files of release 1.2 through ECO2_CHECK_VARS.
TXLS_OWN_CHECKS_1_2 = eco-release eco-release-bad eco2-release eco2-release-bad eco2-fix-check eco2-fix-check-bad eco2-check-fix-bad \
  check-floorplan check-floorplan-spares-bad check-flow check-clocks check-vt check-latency scan-shift eco2-four-state \
  check-spares check-spares-bad check-views check-views-bad
ECO2_CHECK_VARS = TXLS_VARIANT=eco2 CHECK_FLOW_CONFIG=$(SIGNOFF_CONFIG_1_2) TXLS_HANDOFF=$(ECO2_BUILD)/handoff TXLS_HANDOFF_SPEF=$(ECO2_BUILD)/extract/txls.spef \
  CHECK_LATENCY_NETLIST=$(ECO2_NETLIST) CHECK_FLOORPLAN_DEF=$(ECO2_BUILD)/final.def CHECK_FLOORPLAN_NETLIST=$(ECO2_NETLIST) \
  CHECK_FLOW_DEF=$(ECO2_BUILD)/final.def CHECK_FLOW_TIMING=$(ECO2_BUILD)/final_timing.txt CHECK_FLOW_BUILD=$(ECO2_BUILD) \
  SPARES_DEF=$(ECO2_BUILD)/final.def SPARES_FIX=$(ECO2_FIX)

signoff-1.2: eco2-gds eco2-reference
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_2) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(TXLS_OWN_CHECKS_1_2); do \
	  $(MAKE) --no-print-directory $$check $(ECO2_CHECK_VARS) || { echo "signoff-1.2: $$check failed"; status=1; }; \
	done; \
	exit $$status

# the sign-off of release 1.1 as it was run at commit 74699f1, on the rebuilt released layout
TXLS_OWN_CHECKS_1_1 = eco-release eco-release-bad eco-netpatch-check check-floorplan check-floorplan-spares-bad check-flow \
  check-clocks check-vt check-latency scan-shift eco-four-state check-spares check-spares-bad check-views check-views-bad
ECO_CHECK_VARS = TXLS_VARIANT=eco TXLS_HANDOFF=$(ECO_BUILD)/handoff TXLS_HANDOFF_SPEF=$(ECO_BUILD)/extract/txls.spef \
  CHECK_LATENCY_NETLIST=$(ECO_NETLIST) CHECK_FLOORPLAN_DEF=$(ECO_BUILD)/final.def CHECK_FLOORPLAN_NETLIST=$(ECO_NETLIST) \
  CHECK_FLOW_DEF=$(ECO_BUILD)/final.def CHECK_FLOW_TIMING=$(ECO_BUILD)/final_timing.txt CHECK_FLOW_BUILD=$(ECO_BUILD)

signoff-1.1: eco-gds eco-reference
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_1) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(TXLS_OWN_CHECKS_1_1); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "signoff-1.1: $$check failed"; status=1; }; \
	done; \
	exit $$status

# the sign-off of release 1.0 as it was run at commit 333ff18, on the rebuilt released layout
TXLS_OWN_CHECKS_1_0 = check-floorplan check-flow check-clocks check-vt check-latency scan-shift four-state \
  check-views check-views-bad

signoff-1.0: gds $(TXLS_BUILD)/design.json
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_0) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(TXLS_OWN_CHECKS_1_0); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff-1.0: $$check failed"; status=1; }; \
	done; \
	exit $$status

# the pictures kept in runs/
runs-picture: $(TXLS_BUILD)/place.png $(TXLS_BUILD)/final.png $(TXLS_BUILD)/floorplan.png
	convert $< -resize 800x -colors 64 runs/place.png
	convert $(TXLS_BUILD)/final.png -resize 800x -colors 64 runs/final.png
	cp $(TXLS_BUILD)/floorplan.png runs/floorplan.png
