# threshold recovery on a routed layout: cells move to their higher-threshold twins of the same footprint,
# so the routing and the parasitics stay. func proposes the swaps at SS, every mode reverts what fails its
# setup at SS or its hold at SS and FF, and a last func session at SS checks the result and writes it.
# The parasitics are the sign-off's own (signoff run CONFIG --only parasitics).
RECOVER_DEF ?= $(TXLS_BUILD)/final.def
RECOVER_PARASITICS ?= build/signoff/txls-r2/parasitics
RECOVER_WORK ?= $(TXLS_BUILD)/recover
RECOVER_BUDGET_PORTS = flit_tlp_* flit_dlp_* ack_* lane_tx_* apb_p* scan_in* scan_out*
RECOVER_THREADS ?= 4
RECOVER_TIMER ?= openroad -exit -no_splash -threads $(RECOVER_THREADS)

# $(1): mode, $(2): corner, $(3): swaps read, $(4): swaps written, $(5): extra variables
define recover_session
@echo "recover: $(1) $(2)"
TXLS_MODE=$(1) TXLS_CORNER=$(2) TXLS_DEF=$(abspath $(RECOVER_DEF)) TXLS_LEFS="$(TXLS_LEFS)" TXLS_SPEF=$(abspath $(RECOVER_PARASITICS))/$(2).spef \
  TXLS_SDC=$(abspath constraints/$(1).sdc) \
  $(if $(3),TXLS_SWAPS_IN=$(abspath $(3))) TXLS_SWAPS_OUT=$(abspath $(4)) TXLS_REPORT=$(abspath $(4)).report \
  TXLS_BUDGET_PORTS="$(RECOVER_BUDGET_PORTS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(5) \
  $(RECOVER_TIMER) flow/recover.tcl > $(4).log 2>&1 || { tail -3 $(4).log; exit 1; }
endef

.PHONY: recover

RECOVER_STAGES = func.SS capture.SS shift.SS func.FF capture.FF shift.FF final

recover:
	@for file in $(RECOVER_DEF) $(RECOVER_PARASITICS)/SS.spef $(RECOVER_PARASITICS)/FF.spef; do \
	  if [ ! -s $$file ]; then echo "recover: $$file is missing or empty"; exit 2; fi; done
	@mkdir -p $(RECOVER_WORK)
	$(call recover_session,func,SS,,$(RECOVER_WORK)/func.SS.swaps,TXLS_PROPOSE=1)
	$(call recover_session,capture,SS,$(RECOVER_WORK)/func.SS.swaps,$(RECOVER_WORK)/capture.SS.swaps)
	$(call recover_session,shift,SS,$(RECOVER_WORK)/capture.SS.swaps,$(RECOVER_WORK)/shift.SS.swaps)
	$(call recover_session,func,FF,$(RECOVER_WORK)/shift.SS.swaps,$(RECOVER_WORK)/func.FF.swaps)
	$(call recover_session,capture,FF,$(RECOVER_WORK)/func.FF.swaps,$(RECOVER_WORK)/capture.FF.swaps)
	$(call recover_session,shift,FF,$(RECOVER_WORK)/capture.FF.swaps,$(RECOVER_WORK)/shift.FF.swaps)
	$(call recover_session,func,SS,$(RECOVER_WORK)/shift.FF.swaps,$(RECOVER_WORK)/final.swaps,TXLS_OUT=$(abspath $(RECOVER_WORK))/recovered)
	@cat $(foreach stage,$(RECOVER_STAGES),$(RECOVER_WORK)/$(stage).swaps.report)
	@for stage in $(RECOVER_STAGES); do \
	  if ! grep -q "^failing_hold 0$$" $(RECOVER_WORK)/$$stage.swaps.report; then \
	    echo "recover: hold fails in $$stage"; exit 1; fi; done
