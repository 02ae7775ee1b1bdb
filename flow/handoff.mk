TXLS_HANDOFF = build/handoff
TXLS_HANDOFF_SPEF = $(TXLS_BUILD)/extract/txls.spef
TXLS_HANDOFF_THREADS = 4

.PHONY: handoff check-views check-views-bad

handoff: $(TXLS_HANDOFF)/README.txt

# The flow's own extraction gives some nets a sixth more or less capacitance
# than the sign-off's, which moved the models' port arcs at SS by up to 25 ps.
# The hand-off is therefore extracted as the sign-off extracts.
$(TXLS_HANDOFF_SPEF): $(TXLS_BUILD)/final.def flow/extract.tcl
	@mkdir -p $(@D)
	TXLS_LEFS="$(TXLS_LEFS)" TXLS_DEF=$(TXLS_RESULTS)/6_final.def TXLS_SPEF=$(abspath $@) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -threads $(TXLS_HANDOFF_THREADS) -exit flow/extract.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

$(TXLS_HANDOFF)/README.txt: $(TXLS_RESULTS)/6_final.gds $(TXLS_HANDOFF_SPEF) flow/views.tcl flow/view_sdc.tcl \
    flow/pin_table.py flow/manifest.py flow/handoff.mk tools/tools.mk $(TXLS_SDC_FILES)
	$(call run_views,$(TXLS_HANDOFF),$(TXLS_HANDOFF_SPEF))
	@mkdir -p $(TXLS_HANDOFF)/logs && mv $(TXLS_HANDOFF)/*.log $(TXLS_HANDOFF)/logs/
	cp $(TXLS_RESULTS)/6_final.odb $(TXLS_HANDOFF)/txls.odb
	python3 flow/pin_table.py --def $(TXLS_HANDOFF)/txls.def --out $(TXLS_HANDOFF)/txls_pins.csv
	python3 flow/manifest.py --dir $(TXLS_HANDOFF)

# the views against one another, the specification and the timer
CHECK_VIEWS_WORK = $(TXLS_BUILD)/check_views
CHECK_VIEWS_PARASITICS ?= $(TXLS_HANDOFF)/txls.spef
CHECK_VIEWS_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
CHECK_VIEWS = python3 tests/check_views.py --kit-liberty $(CHECK_VIEWS_LIBERTY) \
  --netlist $(TXLS_HANDOFF)/txls.v --def $(TXLS_HANDOFF)/txls.def \
  --sdc $(foreach mode,$(TXLS_MODES),$(TXLS_HANDOFF)/txls_$(mode).sdc) --pins $(TXLS_HANDOFF)/txls_pins.csv
CHECK_VIEWS_GOOD = --lef $(TXLS_HANDOFF)/txls.lef \
  --liberty $(foreach corner,$(TXLS_CORNERS),$(TXLS_HANDOFF)/txls_$(corner).lib)

check-views: $(TXLS_HANDOFF)/README.txt
	$(CHECK_VIEWS) $(CHECK_VIEWS_GOOD) --parasitics $(CHECK_VIEWS_PARASITICS) --work $(CHECK_VIEWS_WORK)

# Each faulty copy must fail for its own fault. A copy of the model alone is
# held to the timer's figures of the last check-views run.
CHECK_VIEWS_CASES = $(CHECK_VIEWS_WORK)/cases

# $(1): case, $(2): options in place of the good views', $(3): text that its failure must hold
define check_views_case
@status=0; $(CHECK_VIEWS) $(CHECK_VIEWS_GOOD) $(2) --work $(CHECK_VIEWS_CASES)/$(1) \
  > $(CHECK_VIEWS_CASES)/$(1).out || status=$$?; grep FAIL $(CHECK_VIEWS_CASES)/$(1).out; \
  if [ $$status -ne 1 ] || ! grep -q -F '$(3)' $(CHECK_VIEWS_CASES)/$(1).out; then \
    echo "check-views-bad: $(1) did not fail for its fault (exit $$status)"; exit 1; fi
endef

CHECK_VIEWS_OTHER_LIBS = $(TXLS_HANDOFF)/txls_typical.lib $(TXLS_HANDOFF)/txls_fast.lib
CHECK_VIEWS_OTHER_SDC = $(TXLS_HANDOFF)/txls_shift.sdc $(TXLS_HANDOFF)/txls_capture.sdc

check-views-bad: $(CHECK_VIEWS_WORK)/arcs_measured.txt
	python3 tests/cases/view_faults.py --views $(TXLS_HANDOFF) --out $(CHECK_VIEWS_CASES)
	$(call check_views_case,port_dropped,--lef $(CHECK_VIEWS_CASES)/port_dropped.lef --parts ports,LEF: 1 missing (ack_seq[3]))
	$(call check_views_case,lef_resized,--lef $(CHECK_VIEWS_CASES)/lef_resized.lef --parts outline,LEF size 377.926 x 128.296 um)
	$(call check_views_case,pin_off_side,--lef $(CHECK_VIEWS_CASES)/pin_off_side.lef --parts pins,off it: lane_tx_idle[15])
	$(call check_views_case,bus_narrowed,--liberty $(CHECK_VIEWS_CASES)/bus_narrowed.lib $(CHECK_VIEWS_OTHER_LIBS) --parts ports,bus ack_seq: its type gives [8:0])
	$(call check_views_case,setup_shifted,--liberty $(CHECK_VIEWS_CASES)/setup_shifted.lib $(CHECK_VIEWS_OTHER_LIBS) --parts arcs --timing $<,flit_tlp_data[5] fall setup)
	$(call check_views_case,sdc_sourced,--sdc $(CHECK_VIEWS_CASES)/sdc_sourced.sdc $(CHECK_VIEWS_OTHER_SDC) --parts sdc,names no installed file: source)
	$(call check_views_case,sdc_unmatched,--sdc $(CHECK_VIEWS_CASES)/sdc_unmatched.sdc $(CHECK_VIEWS_OTHER_SDC) --parts sdc,not found)
	@echo "check-views-bad: every faulty copy failed for its own fault"

$(CHECK_VIEWS_WORK)/arcs_measured.txt: $(TXLS_HANDOFF)/README.txt
	$(MAKE) --no-print-directory check-views
