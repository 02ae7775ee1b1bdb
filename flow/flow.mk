TXLS_BUILD ?= build/txls

# Release 1.0 is built from its own folder through a description whose paths
# lead into it. A build of the project's root sets TXLS_SOURCE = . and
# TXLS_DESIGN = design.json.
TXLS_SOURCE ?= releases/1.0
TXLS_DESIGN ?= $(TXLS_BUILD)/design.json
TXLS_SDC ?= constraints/func.sdc
TXLS_MODES = func shift capture
TXLS_NETLIST = $(TXLS_BUILD)/synth/txls.v
TXLS_STAMPS = $(TXLS_BUILD)/stamps

# the RTL files of the description that synthesis reads, or of the source
# folder's own while that description is still to be written
TXLS_RTL = $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[2] + f for f in json.load(open(sys.argv[1]))["files"]))' \
  $(if $(wildcard $(TXLS_DESIGN)),$(TXLS_DESIGN) "",$(TXLS_SOURCE)/design.json $(TXLS_SOURCE)/))
TXLS_SDC_FILES = $(TXLS_SDC) $(wildcard $(dir $(TXLS_SDC))*.tcl)
TXLS_FLOW_TCL = flow/dont_use.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl

.PHONY: synth synth-units floorplan place place-picture cts route eco final gds views route-picture check-floorplan check-floorplan-faults check-floorplan-spares-bad txls-stamps-always

synth: $(TXLS_NETLIST)
floorplan: $(TXLS_BUILD)/floorplan.def
place: $(TXLS_BUILD)/place.def
cts: $(TXLS_BUILD)/cts.def
route: $(TXLS_BUILD)/route.def
eco: $(TXLS_BUILD)/eco.def
final: $(TXLS_BUILD)/final.def
gds: $(TXLS_RESULTS)/6_final.gds
views: $(TXLS_BUILD)/views/txls.lef
route-picture: $(TXLS_BUILD)/final.png
place-picture: $(TXLS_BUILD)/place.png

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage is redone on new content and never on a new date.
define input_stamp
$(TXLS_STAMPS)/$(1).sha256: txls-stamps-always
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo "$(3)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call input_stamp,synth,$(TXLS_DESIGN) $(TXLS_RTL) $(TXLS_SDC_FILES) tools/synth.tcl tools/tools.mk,$(TXLS_SDC)))
$(eval $(call input_stamp,floorplan,$(TXLS_NETLIST) $(TXLS_SDC_FILES) flow/config.mk $(TXLS_FLOW_TCL) flow/write_def.tcl tools/tools.mk,$(TXLS_SDC)))
$(eval $(call input_stamp,place,flow/config.mk flow/scan_stitch.tcl flow/place.tcl flow/report_timing.tcl flow/write_def.tcl tools/tools.mk,$(TXLS_SDC)))
$(eval $(call input_stamp,cts,flow/config.mk flow/cts.tcl flow/post_cts.tcl flow/report_timing.tcl tools/tools.mk,$(TXLS_SDC)))
$(eval $(call input_stamp,route,flow/config.mk flow/route.tcl flow/check_route.tcl flow/report_timing.tcl tools/tools.mk,$(TXLS_SDC)))
$(eval $(call input_stamp,eco,flow/config.mk flow/eco.tcl $(TXLS_SDC_FILES) $(foreach mode,$(TXLS_MODES),$(dir $(TXLS_SDC))$(mode).sdc) tools/tools.mk,$(TXLS_SDC)))
$(eval $(call input_stamp,final,flow/config.mk flow/final_report.tcl tools/tools.mk,$(TXLS_SDC)))

# $(1): description in the source folder, $(2): folder, $(3): description to write
define design_paths
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); root = sys.argv[2]; \
  d["files"] = [root + f for f in d["files"]]; d["bench"]["files"] = [root + f for f in d["bench"]["files"]]; \
  d["model"] = root + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=1)' $(1) $(2) $(3)
endef

$(TXLS_BUILD)/design.json: $(TXLS_SOURCE)/design.json
	@mkdir -p $(@D)
	$(call design_paths,$<,$(TXLS_SOURCE)/,$@)

$(TXLS_STAMPS)/synth.sha256: $(if $(filter $(TXLS_BUILD)/design.json,$(TXLS_DESIGN)),$(TXLS_BUILD)/design.json)

# the floorplan's stamp hashes the netlist, which must exist first
$(TXLS_STAMPS)/floorplan.sha256: $(TXLS_NETLIST)

$(TXLS_NETLIST): $(TXLS_STAMPS)/synth.sha256
	$(call run_synthesis,$(TXLS_BUILD)/synth)

synth-units: $(TXLS_BUILD)/synth/units.txt

$(TXLS_BUILD)/synth/units.txt: $(TXLS_STAMPS)/synth.sha256
	$(call run_synthesis,$(TXLS_BUILD)/synth,-units)

$(TXLS_BUILD)/floorplan.def: $(TXLS_STAMPS)/floorplan.sha256
	$(call run_floorplan,$@)

$(TXLS_BUILD)/place.def: $(TXLS_BUILD)/floorplan.def $(TXLS_STAMPS)/place.sha256
	$(call run_place,$@,$(TXLS_BUILD)/place_timing.txt)

$(TXLS_BUILD)/cts.def: $(TXLS_BUILD)/place.def $(TXLS_STAMPS)/cts.sha256
	$(call run_cts,$@,$(TXLS_BUILD)/cts_timing.txt)

$(TXLS_BUILD)/route.def: $(TXLS_BUILD)/cts.def $(TXLS_STAMPS)/route.sha256
	$(call run_route,$@,$(TXLS_BUILD)/route_timing.txt)

$(TXLS_BUILD)/eco.def: $(TXLS_BUILD)/route.def $(TXLS_STAMPS)/eco.sha256
	$(call run_eco,$@,$(TXLS_BUILD)/eco_timing.txt)

$(TXLS_BUILD)/final.def: $(TXLS_BUILD)/eco.def $(TXLS_STAMPS)/final.sha256
	$(call run_final,$@,$(TXLS_BUILD)/final_timing.txt)

# the GDS of releases 1.1 and 1.2 have their own rules (eco/eco.mk, eco/eco2.mk)
ifeq ($(filter eco eco2,$(TXLS_VARIANT)),)
$(TXLS_RESULTS)/6_final.gds: $(TXLS_BUILD)/final.def
	$(call run_gds)
endif

$(TXLS_BUILD)/views/txls.lef: $(TXLS_RESULTS)/6_final.gds flow/views.tcl flow/view_sdc.tcl $(TXLS_SDC_FILES)
	$(call run_views,$(TXLS_BUILD)/views)

# picture of the placed layout
TXLS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

$(TXLS_BUILD)/place.png: $(TXLS_BUILD)/place.def flow/picture.tcl
	TXLS_LEFS="$(TXLS_LEFS)" TXLS_DEF=$(abspath $<) TXLS_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $@.log 2>&1

# picture of the routed layout
$(TXLS_BUILD)/final.png: $(TXLS_BUILD)/final.def flow/route_picture.tcl
	TXLS_LEFS="$(TXLS_LEFS)" TXLS_DEF=$(abspath $<) TXLS_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/route_picture.tcl > $@.log 2>&1

# floorplan picture of the final layout, cells coloured by unit
.PHONY: floorplan-picture
floorplan-picture: $(TXLS_BUILD)/floorplan.png

$(TXLS_BUILD)/floorplan.png: $(TXLS_BUILD)/final.def flow/unit_picture.py
	$(or $(PYTHON_EXE),python3) flow/unit_picture.py --def $< --lef $(TXLS_LEFS) --out $@ > $@.log

# the placed layout by default; the sign-off of release 1.1 gives the ECO's final one
CHECK_FLOORPLAN_DEF ?= $(TXLS_BUILD)/place.def
CHECK_FLOORPLAN_NETLIST ?= $(TXLS_NETLIST)

check-floorplan: $(TXLS_BUILD)/place.def
	python3 tests/check_floorplan.py --def $(CHECK_FLOORPLAN_DEF) --netlist $(CHECK_FLOORPLAN_NETLIST) --config flow/config.mk \
	  --chains $(TXLS_RESULTS)/scan_chains.txt

# A spare flop counts as off the chains only while it is unused: one whose SI
# leaves its tie, and one whose QN drives a net, must each fail as a register
# that the chains miss. The copies are made from the ECO's final DEF.
check-floorplan-spares-bad: $(CHECK_FLOORPLAN_DEF)
	@mkdir -p $(TXLS_CASES)
	sed 's/ ( spare_0_flop_0 SI )//' $< > $(TXLS_CASES)/spare_si_loose.def
	sed 's/( spare_0_flop_0 SI )/& ( spare_0_flop_0 QN )/' $< > $(TXLS_CASES)/spare_qn_used.def
	@for case in spare_si_loose spare_qn_used; do \
	  if python3 tests/check_floorplan.py --def $(TXLS_CASES)/$$case.def --netlist $(CHECK_FLOORPLAN_NETLIST) --config flow/config.mk \
	    --chains $(TXLS_RESULTS)/scan_chains.txt > $(TXLS_CASES)/$$case.txt; then echo "check-floorplan-spares-bad: $$case passed"; exit 1; fi; \
	  grep FAIL $(TXLS_CASES)/$$case.txt; \
	  grep -q "every scan register on a chain, 1 not, first spare_0_flop_0" $(TXLS_CASES)/$$case.txt \
	    || { echo "check-floorplan-spares-bad: $$case failed for another reason"; exit 1; }; done
	@echo "check-floorplan-spares-bad: both faulty copies failed as they must"

# The floorplan check must fail on each faulty copy of the placed design and
# pass on the stitched one.
TXLS_CASES = $(TXLS_BUILD)/cases
TXLS_CHECK = python3 tests/check_floorplan.py --netlist $(TXLS_NETLIST)

check-floorplan-faults: $(TXLS_BUILD)/place.def
	python3 tests/cases/floorplan_faults.py --def $< --config flow/config.mk --out $(TXLS_CASES)
	@for case in pins_swapped macro_unmirrored halo_intruder; do \
	  if $(TXLS_CHECK) --def $(TXLS_CASES)/$$case.def --config flow/config.mk > $(TXLS_CASES)/$$case.txt; then \
	    echo "check passed $$case"; exit 1; fi; \
	  grep FAIL $(TXLS_CASES)/$$case.txt; done
	$(TXLS_CHECK) --def $(TXLS_CASES)/chains_stitched.def --config $(TXLS_CASES)/chains.mk > $(TXLS_CASES)/chains_stitched.txt
	@if $(TXLS_CHECK) --def $(TXLS_CASES)/chains_broken.def --config $(TXLS_CASES)/chains.mk > $(TXLS_CASES)/chains_broken.txt; then \
	  echo "check passed chains_broken"; exit 1; fi; grep FAIL $(TXLS_CASES)/chains_broken.txt

# power feed points of the bump array, written from the routed DEF (doc/plan.rst, Bumps)
TXLS_BUMPS = --layout rows --pitch 40 --radius 6.0 --step 1.6 --origin 369.45 16.16 --first VDD

.PHONY: bumps check-bumps check-bumps-bad

bumps: $(TXLS_BUILD)/final.def
	python3 flow/bumps.py --def $(TXLS_RESULTS)/6_final.def $(TXLS_BUMPS) | sed 's|--def [^ ]* ||' > signoff/txls.bumps.toml

# the committed points must be the ones that the final layout gives
check-bumps: $(TXLS_BUILD)/final.def
	@mkdir -p $(TXLS_BUILD)/bumps
	python3 flow/bumps.py --def $(TXLS_RESULTS)/6_final.def $(TXLS_BUMPS) | sed 's|--def [^ ]* ||' > $(TXLS_BUILD)/bumps/txls.bumps.toml
	@if ! cmp -s $(TXLS_BUILD)/bumps/txls.bumps.toml signoff/txls.bumps.toml; then \
	  diff signoff/txls.bumps.toml $(TXLS_BUILD)/bumps/txls.bumps.toml | head -5; \
	  echo "check-bumps: signoff/txls.bumps.toml differs from the final layout's straps, run make bumps"; exit 1; fi
	@echo "check-bumps: the feed points match the final layout"

# a layout whose M9 straps moved by one strap pitch must fail
check-bumps-bad: $(TXLS_BUILD)/final.def
	@mkdir -p $(TXLS_BUILD)/bumps
	awk '/ M9 [0-9]+ \+ SHAPE STRIPE/ { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  gsub("\\( " x " ", "( " x + 5400 " ") } { print }' $(TXLS_RESULTS)/6_final.def > $(TXLS_BUILD)/bumps/moved.def
	python3 flow/bumps.py --def $(TXLS_BUILD)/bumps/moved.def $(TXLS_BUMPS) | sed 's|--def [^ ]* ||' > $(TXLS_BUILD)/bumps/moved.toml
	@if cmp -s $(TXLS_BUILD)/bumps/moved.toml signoff/txls.bumps.toml; then \
	  echo "check-bumps-bad: moved straps gave the committed points"; exit 1; fi
	@echo "check-bumps-bad: moved straps gave other points, as they must"

# Margin by path class on the final layout of release 2.0 with the parasitics of its last sign-off run,
# setup at SS and hold at FF. The classes of the macro clock gates match nothing in releases 1.0 to 1.2.
MARGINS_WORK ?= build/margins
MARGINS_DEF ?= build/r2/final.def
MARGINS_PARASITICS ?= build/signoff/txls-r2/parasitics
MARGINS_SIGNOFF ?= build/signoff/txls-r2/report.json
MARGINS_REPORTS = $(foreach mode,$(TXLS_MODES),$(foreach corner,SS FF,$(MARGINS_WORK)/$(mode).$(corner)))

# OpenROAD's own timer, the one that the sign-off runs. The router's timer keeps the data checks of the scan
# flops in shift mode and times the port budgets against the early clock, so its figures differ (runs/margins.rst).
MARGINS_TIMER ?= openroad -exit -no_splash -threads $(TXLS_THREADS)

.PHONY: margins

margins:
	@for file in $(MARGINS_DEF) $(MARGINS_PARASITICS)/SS.spef $(MARGINS_PARASITICS)/FF.spef $(MARGINS_SIGNOFF); do \
	  if [ ! -f $$file ]; then echo "margins: $$file is missing"; exit 2; fi; done
	@mkdir -p $(MARGINS_WORK)
	@for mode in $(TXLS_MODES); do for corner in SS FF; do \
	  report=$(abspath $(MARGINS_WORK))/$$mode.$$corner; rm -f $$report; \
	  TXLS_MODE=$$mode TXLS_CORNER=$$corner TXLS_DEF=$(abspath $(MARGINS_DEF)) \
	    TXLS_SPEF=$(abspath $(MARGINS_PARASITICS))/$$corner.spef TXLS_SDC=$(abspath constraints/$$mode.sdc) \
	    TXLS_REPORT=$$report TXLS_LEFS="$(TXLS_LEFS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(MARGINS_TIMER) flow/margins.tcl > $$report.log 2>&1 || { tail -3 $$report.log; exit 1; }; \
	done; done
	python3 flow/margins.py $(MARGINS_REPORTS) --signoff $(MARGINS_SIGNOFF) > $(MARGINS_WORK)/margins.rst

# the same on release 1.0, with the parasitics of its own sign-off run
.PHONY: margins-1.0

margins-1.0:
	$(MAKE) --no-print-directory margins MARGINS_DEF=$(TXLS_BUILD)/final.def MARGINS_PARASITICS=build/signoff/txls/parasitics \
	  MARGINS_SIGNOFF=build/signoff/txls/report.json MARGINS_WORK=build/margins-1.0
