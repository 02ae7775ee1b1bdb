# mean clock arrival at the port registers of each fast domain, func and capture modes at SS and FF,
# on a final DEF with the sign-off's parasitics. The defaults read release 1.2.
PORT_ARRIVALS_DEF ?= $(ECO2_BUILD)/final.def
PORT_ARRIVALS_PARASITICS ?= build/signoff/txls-eco2/parasitics
PORT_ARRIVALS_WORK ?= build/port_arrivals
# runs/port-arrivals-1.2.tsv holds the arrivals of release 1.2, against which 2.0 must stay within 10 ps
PORT_ARRIVALS_REFERENCE ?=
PORT_ARRIVALS_LANE_PORTS = lane_tx_*
PORT_ARRIVALS_FLIT_PORTS = flit_tlp_* flit_dlp_* ack_*
PORT_ARRIVALS_THREADS ?= 2
PORT_ARRIVALS_TIMER ?= openroad -exit -no_splash -threads $(PORT_ARRIVALS_THREADS)
PORT_ARRIVALS_REPORTS = $(foreach mode,func capture,$(foreach corner,SS FF,$(PORT_ARRIVALS_WORK)/$(mode).$(corner)))

# $(1): report, $(2): mode, $(3): corner, $(4): lane ports
define port_arrivals_session
TXLS_MODE=$(2) TXLS_CORNER=$(3) TXLS_DEF=$(abspath $(PORT_ARRIVALS_DEF)) \
  TXLS_SPEF=$(abspath $(PORT_ARRIVALS_PARASITICS))/$(3).spef TXLS_SDC=$(abspath constraints/$(2).sdc) \
  TXLS_LANE_PORTS="$(4)" TXLS_FLIT_PORTS="$(PORT_ARRIVALS_FLIT_PORTS)" \
  TXLS_REPORT=$(abspath $(1)) TXLS_LEFS="$(TXLS_LEFS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(PORT_ARRIVALS_TIMER) flow/port_arrivals.tcl > $(1).log 2>&1
endef

.PHONY: port-arrivals port-arrivals-inputs port-arrivals-bad port-arrivals-moved-bad

# make -j2 runs two sessions at a time
port-arrivals: $(PORT_ARRIVALS_REPORTS)
	python3 flow/port_arrivals.py $^ $(if $(PORT_ARRIVALS_REFERENCE),--reference $(PORT_ARRIVALS_REFERENCE)) \
	  > $(PORT_ARRIVALS_WORK)/port_arrivals.tsv || { status=$$?; cat $(PORT_ARRIVALS_WORK)/port_arrivals.tsv; exit $$status; }
	cat $(PORT_ARRIVALS_WORK)/port_arrivals.tsv

port-arrivals-inputs:
	@for file in $(PORT_ARRIVALS_DEF) $(PORT_ARRIVALS_PARASITICS)/SS.spef $(PORT_ARRIVALS_PARASITICS)/FF.spef; do \
	  if [ ! -s $$file ]; then echo "port-arrivals: $$file is missing or empty"; exit 2; fi; done
	@mkdir -p $(PORT_ARRIVALS_WORK)

$(PORT_ARRIVALS_REPORTS): port-arrivals-inputs
	@mode=$(basename $(notdir $@)); corner=$(subst .,,$(suffix $@)); rm -f $@; echo "port-arrivals: $$mode $$corner"; \
	$(call port_arrivals_session,$@,$$mode,$$corner,$(PORT_ARRIVALS_LANE_PORTS)) || { tail -3 $@.log; exit 1; }

# Lane ports that no lane_clk register drives (the APB read data) must stop the session.
port-arrivals-bad: port-arrivals-inputs
	@status=0; $(call port_arrivals_session,$(PORT_ARRIVALS_WORK)/bad,func,SS,apb_prdata*) || status=$$?; \
	tail -1 $(PORT_ARRIVALS_WORK)/bad.log; \
	if [ $$status -eq 0 ] || [ -f $(PORT_ARRIVALS_WORK)/bad ] \
	    || ! grep -q "no port register of the lane group carries lane_clk" $(PORT_ARRIVALS_WORK)/bad.log; then \
	  echo "port-arrivals-bad: the session did not fail as it must (exit $$status)"; exit 1; fi
	@echo "port-arrivals-bad: no port register found, and the session failed as it must"

# A func SS report whose lane registers arrive 10.5 ps later than release 1.2's must fail the comparison.
# It reads the reports of the last make port-arrivals on release 1.2.
port-arrivals-moved-bad:
	@for file in $(PORT_ARRIVALS_REPORTS); do if [ ! -s $$file ]; then echo "port-arrivals-moved-bad: $$file is missing"; exit 2; fi; done
	awk -F '\t' -v OFS='\t' '$$1 == "domain" && $$2 == "lane" { $$5 = sprintf("%.1f", $$5 + 10.5) } { print }' \
	  $(PORT_ARRIVALS_WORK)/func.SS > $(PORT_ARRIVALS_WORK)/moved.SS
	@status=0; python3 flow/port_arrivals.py $(PORT_ARRIVALS_WORK)/moved.SS $(filter-out %/func.SS,$(PORT_ARRIVALS_REPORTS)) \
	  --reference runs/port-arrivals-1.2.tsv > $(PORT_ARRIVALS_WORK)/moved.out || status=$$?; grep MISS $(PORT_ARRIVALS_WORK)/moved.out; \
	if [ $$status -ne 1 ] || ! grep -q "MISS func SS lane: mean" $(PORT_ARRIVALS_WORK)/moved.out; then \
	  echo "port-arrivals-moved-bad: the moved arrival did not fail (exit $$status)"; exit 1; fi
	@echo "port-arrivals-moved-bad: the moved arrival failed as it must"
