CHECKS_WORK = build/checks
CHECK_CORNERS = slow fast
CHECK_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

.PHONY: check-clocks check-clocks-bad check-vt check-vt-bad check-latency check-latency-bad four-state four-state-bad

# clock trees
# the final database by default; an earlier one with a tree (CHECK_CLOCKS_ODB=...) gets placement estimates
CHECK_CLOCKS_ODB ?= $(TXLS_RESULTS)/6_final.odb
CHECK_CLOCKS_WORK = $(CHECKS_WORK)/clocks
CHECK_CLOCKS_REPORTS = $(foreach mode,$(TXLS_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_CLOCKS_WORK)/$(mode).$(corner)))

check-clocks: $(TXLS_BUILD)/final.def
	@if [ -z "$(TXLS_TIMER)" ]; then echo "check-clocks: no timer command, TXLS_TIMER is not set"; exit 2; fi
	@if [ ! -f "$(CHECK_CLOCKS_ODB)" ]; then echo "check-clocks: no database with a clock tree in $(TXLS_RESULTS)"; exit 2; fi
	@mkdir -p $(CHECK_CLOCKS_WORK)
	@echo "check-clocks: $(CHECK_CLOCKS_ODB)"
	@for mode in $(TXLS_MODES); do for corner in $(CHECK_CORNERS); do \
	  report=$(abspath $(CHECK_CLOCKS_WORK))/$$mode.$$corner; rm -f $$report; \
	  TXLS_MODE=$$mode TXLS_CORNER=$$corner TXLS_ODB=$(abspath $(CHECK_CLOCKS_ODB)) TXLS_SDC=$(abspath constraints/$$mode.sdc) \
	    TXLS_REPORT=$$report PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(TXLS_TIMER) tests/check_clocks.tcl > $$report.log 2>&1 || { echo "$$mode $$corner:"; tail -3 $$report.log; }; \
	done; done
	python3 tests/check_clocks.py $(CHECK_CLOCKS_REPORTS) --pending tb/pending

# The case passes as it stands, with its one listed miss. A copy with a flit skew of 71.3 ps must fail
# for that skew, and a copy without a skew line must fail as unreadable.
CHECK_CLOCKS_CASE = tests/cases/clocks_within_limits.txt

check-clocks-bad:
	@mkdir -p $(CHECK_CLOCKS_WORK)
	python3 tests/check_clocks.py $(CHECK_CLOCKS_CASE) --pending tests/cases/clocks_pending
	@awk '/^mode /{mode=$$2} /^corner /{corner=$$2} /^domain /{domain=$$2} \
	  mode=="func" && corner=="slow" && domain=="flit" && /^skew_ps /{$$2="71.3"} {print}' \
	  $(CHECK_CLOCKS_CASE) > $(CHECK_CLOCKS_WORK)/case_skew.txt
	@status=0; python3 tests/check_clocks.py $(CHECK_CLOCKS_WORK)/case_skew.txt --pending tests/cases/clocks_pending \
	  > $(CHECK_CLOCKS_WORK)/case_skew.out || status=$$?; grep FAIL $(CHECK_CLOCKS_WORK)/case_skew.out; \
	if [ $$status -ne 1 ] || ! grep -q "skew 71.3 ps over 60 ps in the flit domain, mode func, slow corner" $(CHECK_CLOCKS_WORK)/case_skew.out; then \
	  echo "check-clocks-bad: the raised skew did not fail (exit $$status)"; exit 1; fi
	@sed '0,/^skew_ps /{/^skew_ps /d}' $(CHECK_CLOCKS_CASE) > $(CHECK_CLOCKS_WORK)/case_cut.txt
	@status=0; python3 tests/check_clocks.py $(CHECK_CLOCKS_WORK)/case_cut.txt --pending tests/cases/clocks_pending \
	  > $(CHECK_CLOCKS_WORK)/case_cut.out || status=$$?; cat $(CHECK_CLOCKS_WORK)/case_cut.out; \
	if [ $$status -ne 2 ]; then echo "check-clocks-bad: a report without a skew line was not refused (exit $$status)"; exit 1; fi
	@echo "check-clocks-bad: both copies failed as they must"

# threshold mix
CHECK_VT_DEF ?= $(TXLS_RESULTS)/6_final.def
CHECK_VT_LIMIT ?= 28

check-vt: $(TXLS_BUILD)/final.def
	@if [ ! -f "$(CHECK_VT_DEF)" ]; then echo "check-vt: no final DEF"; exit 2; fi
	python3 tests/check_vt.py --def $(CHECK_VT_DEF) --limit $(CHECK_VT_LIMIT)

check-vt-bad:
	@mkdir -p $(CHECKS_WORK)
	@status=0; python3 tests/check_vt.py --def tests/cases/vt_over_limit.def > $(CHECKS_WORK)/vt_bad.out || status=$$?; \
	cat $(CHECKS_WORK)/vt_bad.out; \
	if [ $$status -ne 1 ] || ! grep -q "30.0% against" $(CHECKS_WORK)/vt_bad.out; then \
	  echo "check-vt-bad: the case did not fail on its 30% share (exit $$status)"; exit 1; fi
	@echo "check-vt-bad: the case failed as it must"

# lane latency
CHECK_LATENCY_NETLIST ?= $(TXLS_NETLIST)
CHECK_LATENCY = python3 tests/check_latency.py --liberty $(CHECK_LIBERTY)

check-latency: $(CHECK_LATENCY_NETLIST)
	$(CHECK_LATENCY) --netlist $(CHECK_LATENCY_NETLIST)

check-latency-bad: $(CHECK_LATENCY_NETLIST)
	@mkdir -p $(CHECKS_WORK)
	python3 tests/cases/latency_extra_stages.py $(CHECK_LATENCY_NETLIST) $(CHECKS_WORK)/latency_bad.v
	@status=0; $(CHECK_LATENCY) --netlist $(CHECKS_WORK)/latency_bad.v > $(CHECKS_WORK)/latency_bad.out || status=$$?; \
	grep FAIL $(CHECKS_WORK)/latency_bad.out; \
	if [ $$status -ne 1 ] || ! grep -q "lane 5: up to 9 register stages" $(CHECKS_WORK)/latency_bad.out \
	    || ! grep -q "lane 5: depth differs" $(CHECKS_WORK)/latency_bad.out; then \
	  echo "check-latency-bad: the extra stages did not fail (exit $$status)"; exit 1; fi
	@echo "check-latency-bad: the copy failed as it must"

# four-state simulation
four-state: $(TXLS_NETLIST)
	tests/four_state.sh --design-root $(TXLS_SOURCE)
	tests/four_state.sh --netlist $(TXLS_NETLIST)

# A copy of the RTL whose lane idle flags keep their value through reset must fail. The flag is also
# cleared through its own value, because a plain if on an unknown reset takes the else branch and
# would hide the fault in a four-state run.
CHECK_FOUR_STATE_BAD = $(CHECKS_WORK)/four_state_bad

four-state-bad:
	@rm -rf $(CHECK_FOUR_STATE_BAD) && mkdir -p $(CHECK_FOUR_STATE_BAD)
	@cp -r rtl $(CHECK_FOUR_STATE_BAD)/rtl
	@sed -i -e 's/^\(\s*\)idle <= 1.b1;/\1idle <= idle;/' -e 's/^\(\s*\)idle <= 1.b0;/\1idle <= idle \&\& !lane_enable[lane];/' \
	  $(CHECK_FOUR_STATE_BAD)/rtl/lane_striper.sv
	@if cmp -s rtl/lane_striper.sv $(CHECK_FOUR_STATE_BAD)/rtl/lane_striper.sv; then \
	  echo "four-state-bad: the idle reset was not found in rtl/lane_striper.sv"; exit 2; fi
	@status=0; tests/four_state.sh --design-root $(CHECK_FOUR_STATE_BAD) --work $(CHECK_FOUR_STATE_BAD)/work \
	  > $(CHECK_FOUR_STATE_BAD)/out.txt || status=$$?; tail -3 $(CHECK_FOUR_STATE_BAD)/out.txt; \
	if [ $$status -ne 1 ] || ! grep -q "lane_tx_idle\[0\] is unknown" $(CHECK_FOUR_STATE_BAD)/out.txt; then \
	  echo "four-state-bad: the copy did not fail on lane_tx_idle (exit $$status)"; exit 1; fi
	@echo "four-state-bad: the copy failed as it must"

# scan shift through every chain of the final netlist
SCAN_SHIFT_NETLIST ?= $(TXLS_RESULTS)/6_final.v
SCAN_SHIFT_CHAINS ?= $(TXLS_RESULTS)/scan_chains.txt

.PHONY: scan-shift scan-shift-bad

scan-shift: $(TXLS_BUILD)/final.def
	tests/scan_shift.sh --netlist $(SCAN_SHIFT_NETLIST) --chains $(SCAN_SHIFT_CHAINS) --work $(CHECKS_WORK)/scan_shift

# a copy with the middle flop of chain 7 cut from its chain must fail on that chain
scan-shift-bad: $(TXLS_BUILD)/final.def
	@mkdir -p $(CHECKS_WORK)
	@status=0; tests/scan_shift.sh --netlist $(SCAN_SHIFT_NETLIST) --chains $(SCAN_SHIFT_CHAINS) \
	  --work $(CHECKS_WORK)/scan_shift_bad --cut 7 > $(CHECKS_WORK)/scan_shift_bad.out || status=$$?; \
	cat $(CHECKS_WORK)/scan_shift_bad.out; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL scan_shift: chain 7" $(CHECKS_WORK)/scan_shift_bad.out; then \
	  echo "scan-shift-bad: the cut chain did not fail (exit $$status)"; exit 1; fi
	@echo "scan-shift-bad: the cut chain failed as it must"
