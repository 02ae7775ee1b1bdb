# clock pairs at the fast registers, timed on the hand-off views as a chip times them
HANDOFF_CLOCKS_DIR ?= $(TXLS_HANDOFF)
HANDOFF_CLOCKS_NETLIST ?= $(HANDOFF_CLOCKS_DIR)/txls.v
HANDOFF_CLOCKS_SDC_DIR ?= $(HANDOFF_CLOCKS_DIR)
HANDOFF_CLOCKS_SS_SPEF ?= $(HANDOFF_CLOCKS_DIR)/txls.spef
HANDOFF_CLOCKS_FF_SPEF ?= $(HANDOFF_CLOCKS_DIR)/txls.spef
HANDOFF_CLOCKS_MODES ?= $(TXLS_MODES)
HANDOFF_CLOCKS_WORK ?= build/handoff_clocks
HANDOFF_CLOCKS_THREADS ?= 4
# released: the scan-enabled clock gates pass both edges of scan_clk in shift mode (flow/handoff_clocks.tcl)
HANDOFF_CLOCKS_TEST_ENABLES ?= kept
HANDOFF_CLOCKS_TIMER ?= openroad -exit -no_splash -threads $(HANDOFF_CLOCKS_THREADS)
HANDOFF_CLOCKS_REPORTS = $(foreach mode,$(HANDOFF_CLOCKS_MODES),$(foreach corner,SS FF,$(HANDOFF_CLOCKS_WORK)/$(mode).$(corner)))

.PHONY: handoff-clocks handoff-clocks-inputs handoff-clocks-bad

# make -j2 runs two sessions at a time
handoff-clocks: $(HANDOFF_CLOCKS_REPORTS)
	python3 flow/handoff_clocks.py $(HANDOFF_CLOCKS_REPORTS) > $(HANDOFF_CLOCKS_WORK)/handoff_clocks.rst \
	  || { status=$$?; cat $(HANDOFF_CLOCKS_WORK)/handoff_clocks.rst; exit $$status; }
	cat $(HANDOFF_CLOCKS_WORK)/handoff_clocks.rst

handoff-clocks-inputs:
	@for file in $(HANDOFF_CLOCKS_NETLIST) $(HANDOFF_CLOCKS_SS_SPEF) $(HANDOFF_CLOCKS_FF_SPEF) \
	    $(foreach mode,$(HANDOFF_CLOCKS_MODES),$(HANDOFF_CLOCKS_SDC_DIR)/txls_$(mode).sdc); do \
	  if [ ! -s $$file ]; then echo "handoff-clocks: $$file is missing or empty"; exit 2; fi; done
	@mkdir -p $(HANDOFF_CLOCKS_WORK)

$(HANDOFF_CLOCKS_REPORTS): handoff-clocks-inputs
	@mode=$(basename $(notdir $@)); corner=$(subst .,,$(suffix $@)); rm -f $@; \
	spef=$$([ $$corner = SS ] && echo $(HANDOFF_CLOCKS_SS_SPEF) || echo $(HANDOFF_CLOCKS_FF_SPEF)); \
	echo "handoff-clocks: $$mode $$corner"; \
	TXLS_MODE=$$mode TXLS_CORNER=$$corner TXLS_NETLIST=$(abspath $(HANDOFF_CLOCKS_NETLIST)) \
	  TXLS_MODE_SDC=$(abspath $(HANDOFF_CLOCKS_SDC_DIR))/txls_$$mode.sdc TXLS_SPEF=$$(realpath $$spef) \
	  TXLS_TEST_ENABLES=$(HANDOFF_CLOCKS_TEST_ENABLES) TXLS_REPORT=$(abspath $@) TXLS_LEFS="$(TXLS_LEFS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(HANDOFF_CLOCKS_TIMER) flow/handoff_clocks.tcl > $@.log 2>&1 || { tail -3 $@.log; exit 1; }

# The case reports come from the release 1.0 hand-off in shift mode. They must pass as they stand. A missing,
# an empty, a cut and an altered report must each be refused, and a missed hold and a functional clock on a
# tree in shift mode must each fail.
HANDOFF_CLOCKS_CASE = tests/cases/handoff_clocks_shift
HANDOFF_CLOCKS_BAD = $(HANDOFF_CLOCKS_WORK)/bad

# $(1): name, $(2): reports, $(3): exit status, $(4): text that the failure must hold
define handoff_clocks_case
@status=0; python3 flow/handoff_clocks.py $(2) > $(HANDOFF_CLOCKS_BAD)/$(1).out 2>&1 || status=$$?; \
grep -h -E '^(MISS|EXTRA|handoff_clocks:)' $(HANDOFF_CLOCKS_BAD)/$(1).out; \
if [ $$status -ne $(3) ] || ! grep -q -F '$(4)' $(HANDOFF_CLOCKS_BAD)/$(1).out; then \
  echo "handoff-clocks-bad: the $(1) case did not fail as it must (exit $$status)"; exit 1; fi
endef

handoff-clocks-bad:
	@mkdir -p $(HANDOFF_CLOCKS_BAD)
	python3 flow/handoff_clocks.py $(HANDOFF_CLOCKS_CASE).SS $(HANDOFF_CLOCKS_CASE).FF > $(HANDOFF_CLOCKS_BAD)/cases.out
	rm -f $(HANDOFF_CLOCKS_BAD)/absent.FF
	$(call handoff_clocks_case,absent,$(HANDOFF_CLOCKS_CASE).SS $(HANDOFF_CLOCKS_BAD)/absent.FF,2,absent.FF: missing)
	: > $(HANDOFF_CLOCKS_BAD)/empty.FF
	$(call handoff_clocks_case,empty,$(HANDOFF_CLOCKS_CASE).SS $(HANDOFF_CLOCKS_BAD)/empty.FF,2,empty.FF: empty)
	sed '/^end$$/d' $(HANDOFF_CLOCKS_CASE).FF > $(HANDOFF_CLOCKS_BAD)/cut.FF
	$(call handoff_clocks_case,cut,$(HANDOFF_CLOCKS_CASE).SS $(HANDOFF_CLOCKS_BAD)/cut.FF,2,cut.FF: no end line)
	awk -F '\t' -v OFS='\t' '$$1 == "pair" && !done { $$6 = "n/a"; done = 1 } { print }' \
	  $(HANDOFF_CLOCKS_CASE).FF > $(HANDOFF_CLOCKS_BAD)/altered.FF
	$(call handoff_clocks_case,altered,$(HANDOFF_CLOCKS_CASE).SS $(HANDOFF_CLOCKS_BAD)/altered.FF,2,altered.FF: cannot read line 19)
	awk -F '\t' -v OFS='\t' '$$1 == "pair" && $$2 == "lane_tree" && $$3 == "scan_clk" && $$4 == "scan_clk" { $$6 = "-2.5" } { print }' \
	  $(HANDOFF_CLOCKS_CASE).FF > $(HANDOFF_CLOCKS_BAD)/missed.FF
	$(call handoff_clocks_case,missed,$(HANDOFF_CLOCKS_CASE).SS $(HANDOFF_CLOCKS_BAD)/missed.FF,1,MISS shift lane_tree scan_clk to scan_clk hold -2.5 ps)
	awk -F '\t' -v OFS='\t' '$$1 == "clocks" && $$2 == "lane_tree" { print $$1, $$2, "lane_clk", $$4 } { print }' \
	  $(HANDOFF_CLOCKS_CASE).SS > $(HANDOFF_CLOCKS_BAD)/extra.SS
	$(call handoff_clocks_case,extra,$(HANDOFF_CLOCKS_BAD)/extra.SS $(HANDOFF_CLOCKS_CASE).FF,1,EXTRA shift lane_tree lane_clk on 6716 clock pins at SS)
	@echo "handoff-clocks-bad: every case failed as it must"
