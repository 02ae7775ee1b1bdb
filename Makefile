SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/txls.toml
SIGNOFF_FLAGS ?=

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tools/equivalence.mk
-include formal/Makefile.inc
include tests/tests.mk
include tests/checks.mk
include tests/faults.mk

.PHONY: ci bench test-model occ-sim occ-sim-bad early signoff runs-picture

# the landing check: bench with coverage, flow through routing, equivalence, early constraints and the own checks
ci: bench test-model occ-sim occ-sim-bad place equivalence early check-floorplan check-floorplan-faults check-flow check-flow-bad \
  four-state four-state-bad check-latency check-latency-bad check-vt check-vt-bad check-clocks check-clocks-bad \
  scan-shift scan-shift-bad check-bumps check-bumps-bad

bench:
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

early: $(TXLS_BUILD)/place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

# the whole sign-off and the project's own checks, from whatever the build lacks up to GDS
TXLS_OWN_CHECKS = check-floorplan check-flow check-clocks check-vt check-latency scan-shift four-state \
  check-views check-views-bad

signoff: gds
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(TXLS_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# the pictures kept in runs/
runs-picture: $(TXLS_BUILD)/place.png $(TXLS_BUILD)/final.png $(TXLS_BUILD)/floorplan.png
	convert $< -resize 800x -colors 64 runs/place.png
	convert $(TXLS_BUILD)/final.png -resize 800x -colors 64 runs/final.png
	cp $(TXLS_BUILD)/floorplan.png runs/floorplan.png
