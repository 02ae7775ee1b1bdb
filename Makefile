SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF ?= signoff
# release 1.1 is the ECO on the layout of release 1.0 (eco/eco.mk)
SIGNOFF_CONFIG = signoff/txls_eco.toml
SIGNOFF_CONFIG_1_0 = signoff/txls.toml
SIGNOFF_FLAGS ?=

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/handoff_clocks.mk
include tools/equivalence.mk
-include formal/Makefile.inc
include tests/tests.mk
include tests/checks.mk
include eco/eco.mk
include eco/spares.mk
include eco/eco2.mk
include tests/faults.mk

.PHONY: ci ci-eco eco-early bench test-model occ-sim occ-sim-bad early signoff signoff-1.0 runs-picture

# The landing check: the bench of release 1.1 with mutants and coverage, the flow of release 1.0 through
# routing and its checksum, the ECO of release 1.1 and its equivalence, early constraints and the own checks.
ci: bench test-model eco-test-model eco2-test-model occ-sim occ-sim-bad place early check-floorplan check-floorplan-faults \
  check-flow-bad four-state-bad check-latency-bad check-vt-bad check-clocks-bad eco-release eco-release-bad ci-eco

# checks of the ECO's layout, with the ECO's files
ECO_CI_CHECKS = eco-early eco-netpatch-check eco-equivalence check-floorplan check-floorplan-spares-bad check-flow check-clocks check-vt check-latency \
  scan-shift scan-shift-bad eco-four-state check-bumps check-bumps-bad check-spares check-spares-bad

ci-eco: eco-final eco-reference
	@for check in $(ECO_CI_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "ci-eco: $$check failed"; exit 1; }; \
	done

bench: $(ECO_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

occ-sim:
	tests/run_occ.sh

# the controller simulation must reject a window of three pulses and a wait that ignores a change of test_mode
occ-sim-bad:
	! tests/run_occ.sh --controller tests/cases/occ_bad_window.sv --seeds 1
	! tests/run_occ.sh --controller tests/cases/occ_bad_functional_wait.sv --seeds 1
	! tests/run_occ.sh --controller tests/cases/occ_bad_capture_wait.sv --seeds 1

test-model:
	python3 -m unittest discover -s tests -p 'test_*.py'

# release 1.0 on its placement, release 1.1 on the patched layout
early: $(TXLS_BUILD)/place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_0) --early $< --out build/signoff/early

eco-early: $(ECO_BUILD)/patch.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out build/signoff/eco-early

# The whole sign-off of release 1.1 and the project's own checks, from whatever
# the build lacks up to the GDS of the ECO. The checks of the released layout
# read the ECO's files through ECO_CHECK_VARS.
TXLS_OWN_CHECKS = eco-release eco-release-bad eco-netpatch-check check-floorplan check-floorplan-spares-bad check-flow check-clocks check-vt \
  check-latency scan-shift eco-four-state check-spares check-spares-bad check-views check-views-bad
ECO_CHECK_VARS = TXLS_VARIANT=eco TXLS_HANDOFF=$(ECO_BUILD)/handoff TXLS_HANDOFF_SPEF=$(ECO_BUILD)/extract/txls.spef \
  CHECK_LATENCY_NETLIST=$(ECO_NETLIST) CHECK_FLOORPLAN_DEF=$(ECO_BUILD)/final.def CHECK_FLOORPLAN_NETLIST=$(ECO_NETLIST) \
  CHECK_FLOW_DEF=$(ECO_BUILD)/final.def CHECK_FLOW_TIMING=$(ECO_BUILD)/final_timing.txt CHECK_FLOW_BUILD=$(ECO_BUILD)

signoff: eco-gds eco-reference
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(TXLS_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# the sign-off of release 1.0 as it was run at commit 333ff18, on the rebuilt released layout
TXLS_OWN_CHECKS_1_0 = check-floorplan check-flow check-clocks check-vt check-latency scan-shift four-state \
  check-views check-views-bad

signoff-1.0: gds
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
