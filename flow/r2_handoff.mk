# hand-off views of release 2.0 in build/r2/handoff, checked and timed as those of release 1.2
R2_HANDOFF = $(R2_BUILD)/handoff
R2_HANDOFF_VARS = TXLS_HANDOFF=$(R2_HANDOFF) TXLS_HANDOFF_SPEF=$(R2_BUILD)/extract/txls.spef
R2_HANDOFF_CLOCKS_JOBS ?= 2
R2_HANDOFF_CLOCKS_VARS = HANDOFF_CLOCKS_THREADS=2 -j$(R2_HANDOFF_CLOCKS_JOBS)

.PHONY: r2-handoff r2-check-views r2-handoff-clocks

r2-handoff:
	$(R2_MAKE) $(R2_HANDOFF_VARS) handoff

# the faulty copies are tried even when the views fail
r2-check-views: r2-handoff
	@status=0; \
	$(R2_MAKE) $(R2_HANDOFF_VARS) check-views || status=1; \
	$(R2_MAKE) $(R2_HANDOFF_VARS) check-views-bad || status=1; \
	exit $$status

# both ways of timing the scan-enabled clock gates in shift mode
r2-handoff-clocks: r2-handoff
	$(R2_MAKE) $(R2_HANDOFF_VARS) $(R2_HANDOFF_CLOCKS_VARS) handoff-clocks HANDOFF_CLOCKS_WORK=$(R2_BUILD)/handoff_clocks
	$(R2_MAKE) $(R2_HANDOFF_VARS) $(R2_HANDOFF_CLOCKS_VARS) handoff-clocks HANDOFF_CLOCKS_WORK=$(R2_BUILD)/handoff_clocks_released \
	  HANDOFF_CLOCKS_TEST_ENABLES=released

# the same pairs on the hand-off of release 1.2, to set beside those of 2.0
.PHONY: eco2-handoff-clocks

eco2-handoff-clocks: eco2-handoff
	$(MAKE) --no-print-directory $(R2_HANDOFF_CLOCKS_VARS) handoff-clocks HANDOFF_CLOCKS_DIR=$(ECO2_BUILD)/handoff \
	  HANDOFF_CLOCKS_WORK=$(ECO2_BUILD)/handoff_clocks
	$(MAKE) --no-print-directory $(R2_HANDOFF_CLOCKS_VARS) handoff-clocks HANDOFF_CLOCKS_DIR=$(ECO2_BUILD)/handoff \
	  HANDOFF_CLOCKS_WORK=$(ECO2_BUILD)/handoff_clocks_released HANDOFF_CLOCKS_TEST_ENABLES=released

# The timing models of release 2.0 against those of release 1.2, arc by arc and
# pin by pin. Moves within 2 ps are below what the models resolve (check-views
# holds their port arcs to the timer within 2 ps), and 0.9 fF moves the
# BUFx4_ASAP7_75t_R that the constraints put on each input by at most 1.9 ps
# at SS. doc/integration.rst holds the table of moves between two marks.
COMPARE_VIEWS_OLD ?= $(ECO2_BUILD)/handoff
COMPARE_VIEWS_NEW ?= $(R2_HANDOFF)
COMPARE_VIEWS_WORK ?= $(R2_BUILD)/compare_views
COMPARE_VIEWS_DOC = doc/integration.rst
COMPARE_VIEWS = python3 flow/compare_views.py --delay-ps 2 --capacitance-ff 0.9

.PHONY: eco2-handoff compare-views compare-views-inputs compare-views-doc compare-views-bad r2-compare-views

# the hand-off of release 1.2, as its sign-off builds it
eco2-handoff:
	$(MAKE) --no-print-directory handoff $(ECO2_CHECK_VARS)

r2-compare-views: eco2-handoff r2-handoff
	$(MAKE) --no-print-directory compare-views compare-views-bad

compare-views-inputs:
	@for file in $(foreach corner,$(TXLS_CORNERS),$(COMPARE_VIEWS_OLD)/txls_$(corner).lib $(COMPARE_VIEWS_NEW)/txls_$(corner).lib); do \
	  if [ ! -s $$file ]; then echo "compare-views: $$file is missing or empty"; exit 2; fi; done
	@mkdir -p $(COMPARE_VIEWS_WORK)

compare-views: compare-views-inputs
	$(COMPARE_VIEWS) --old $(COMPARE_VIEWS_OLD) --new $(COMPARE_VIEWS_NEW) --csv $(COMPARE_VIEWS_WORK)/moves.csv \
	  --rst $(COMPARE_VIEWS_WORK)/moves.rst --doc $(COMPARE_VIEWS_DOC)

# writes the table of moves into the document
compare-views-doc: compare-views-inputs
	$(COMPARE_VIEWS) --old $(COMPARE_VIEWS_OLD) --new $(COMPARE_VIEWS_NEW) --csv $(COMPARE_VIEWS_WORK)/moves.csv \
	  --rst $(COMPARE_VIEWS_WORK)/moves.rst --doc $(COMPARE_VIEWS_DOC) --write-doc

# Copies of the SS model of release 1.2 are compared with the model itself, against a table
# of no moves. A setup arc 1.5 ps later must pass. The same arc 2.5 ps later, the pin 1 fF
# heavier and the arc dropped must fail, and a model cut in half must be refused.
COMPARE_VIEWS_CASES = $(COMPARE_VIEWS_WORK)/cases
COMPARE_VIEWS_CASE_PIN = ack_nak
comma = ,

# $(1): case, $(2): exit status, $(3): text that the output must hold
define compare_views_case
@status=0; $(COMPARE_VIEWS) --corners slow --old $(COMPARE_VIEWS_OLD) --new $(COMPARE_VIEWS_CASES)/$(1) \
  --doc $(COMPARE_VIEWS_CASES)/doc.rst > $(COMPARE_VIEWS_CASES)/$(1).out || status=$$?; \
grep -h -E '^(FAIL|compare_views: cannot)' $(COMPARE_VIEWS_CASES)/$(1).out; \
if [ $$status -ne $(2) ] || ! grep -q -F '$(3)' $(COMPARE_VIEWS_CASES)/$(1).out; then \
  echo "compare-views-bad: the $(1) case did not end as it must (exit $$status)"; exit 1; fi
endef

compare-views-bad: compare-views-inputs
	@mkdir -p $(COMPARE_VIEWS_CASES)
	python3 tests/cases/compare_views_faults.py --views $(COMPARE_VIEWS_OLD) --pin $(COMPARE_VIEWS_CASE_PIN) --out $(COMPARE_VIEWS_CASES)
	printf 'moves\n\n.. compare-views start\n\nnone yet\n.. compare-views end\n' > $(COMPARE_VIEWS_CASES)/doc.rst
	$(COMPARE_VIEWS) --corners slow --old $(COMPARE_VIEWS_OLD) --new $(COMPARE_VIEWS_OLD) \
	  --doc $(COMPARE_VIEWS_CASES)/doc.rst --write-doc > $(COMPARE_VIEWS_CASES)/same.out
	$(call compare_views_case,arc_within,0,compared$(comma) 0 moved beyond 2 ps)
	$(call compare_views_case,arc_moved,1,largest +2.50 ps on $(COMPARE_VIEWS_CASE_PIN) rise_constraint (setup, late, slow))
	$(call compare_views_case,capacitance_moved,1,largest +1.000 fF on $(COMPARE_VIEWS_CASE_PIN) (slow))
	$(call compare_views_case,arc_dropped,1,arc missing: $(COMPARE_VIEWS_CASE_PIN) from flit_clk setup_rising (late))
	$(call compare_views_case,model_cut,2,compare_views: cannot compare)
	@echo "compare-views-bad: every case ended as it must"

# mean clock arrival at the port registers of release 2.0 against the table of release 1.2
R2_PORT_ARRIVALS = $(R2_BUILD)/port_arrivals
# the parasitics of the last sign-off run of release 2.0, one file for each corner as for release 1.2
R2_PORT_ARRIVALS_PARASITICS ?= build/signoff/txls-r2/parasitics

.PHONY: r2-port-arrivals

r2-port-arrivals: r2-final
	$(MAKE) --no-print-directory -j2 port-arrivals PORT_ARRIVALS_DEF=$(R2_BUILD)/final.def \
	  PORT_ARRIVALS_PARASITICS=$(R2_PORT_ARRIVALS_PARASITICS) PORT_ARRIVALS_WORK=$(R2_PORT_ARRIVALS) \
	  PORT_ARRIVALS_REFERENCE=runs/port-arrivals-1.2.tsv

# every hand-off check of release 2.0, each run even when another fails
R2_HANDOFF_CHECKS = r2-check-views r2-handoff-clocks r2-compare-views r2-port-arrivals

.PHONY: r2-handoff-checks

r2-handoff-checks: r2-handoff
	@status=0; for check in $(R2_HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "r2-handoff-checks: $$check failed"; status=1; }; \
	done; exit $$status
