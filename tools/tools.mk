GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
TXLS_THREADS = 8

# synthesis
# $(1): output folder, $(2): extra word for the script
define run_synthesis
mkdir -p $(1)
NUM_CORES=$(TXLS_THREADS) $(GATESYN) --run-record $(1)/run$(2).json tools/synth.tcl \
  $(TXLS_DESIGN) $(TXLS_SDC) $(1) $(2) > $(1)/synth$(2).log 2>&1 || { tail -20 $(1)/synth$(2).log; exit 1; }
endef

# place and route through the stock flow
# The released layout is the flow's base variant. The ECO of release 1.1 works
# on a copy of it in a variant of its own (TXLS_VARIANT = eco, set per target).
# Release 2.0 gives its own settings (TXLS_CONFIG = flow/r2/config.mk).
TXLS_VARIANT ?= base
TXLS_CONFIG ?= flow/config.mk
TXLS_ORFS_WORK = $(abspath $(TXLS_BUILD)/orfs)
TXLS_RESULTS = $(TXLS_ORFS_WORK)/results/asap7/txls/$(TXLS_VARIANT)
TXLS_RELEASE_RESULTS = $(TXLS_ORFS_WORK)/results/asap7/txls/base
TXLS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TXLS_CONFIG)) \
  WORK_HOME=$(TXLS_ORFS_WORK) \
  FLOW_VARIANT=$(TXLS_VARIANT) \
  TXLS_SDC=$(abspath $(TXLS_SDC)) \
  OPENROAD_EXE=$(LAYPNR) \
  CTS_ARGS="$(TXLS_CTS_ARGS)" \
  SYNTH_NETLIST_FILES=$(abspath $(TXLS_NETLIST)) \
  VERILOG_FILES=$(abspath $(TXLS_NETLIST)) \
  -o $(TXLS_RESULTS)/1_2_yosys.v -o $(TXLS_RESULTS)/1_2_yosys.sdc

# The tree builder spends skew on data paths unless a limit bounds it.
TXLS_CTS_ARGS = -max_skew 40

# The flow's own synthesis step is skipped: its two outputs are put in place here.
# The constraints source files beside them, so the copy only sources the original.
define run_floorplan
mkdir -p $(TXLS_RESULTS)
cp $(TXLS_NETLIST) $(TXLS_RESULTS)/1_2_yosys.v
echo "source $(abspath $(TXLS_SDC))" > $(TXLS_RESULTS)/1_2_yosys.sdc
$(TXLS_ORFS) do-1_synth do-floorplan
$(call export_def,2_floorplan.odb,$(1))
endef

# timer for the project's own checks
TXLS_TIMER = $(LAYPNR) -exit -no_splash -threads $(TXLS_THREADS)

# timing of a stage in each mode, one session a mode
# $(1): database, $(2): report, $(3): stage
define report_modes
rm -f $(2)
for mode in $(TXLS_MODES); do \
  TXLS_MODE=$$mode TXLS_STAGE=$(3) TXLS_ODB=$(1) \
    TXLS_SDC=$(abspath $(dir $(TXLS_SDC)))/$$mode.sdc TXLS_REPORT=$(abspath $(2)).$$mode \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    $(LAYPNR) -exit -no_splash -threads $(TXLS_THREADS) flow/report_timing.tcl > $(2).$$mode.log 2>&1 \
    && cat $(2).$$mode >> $(2) || exit 1; \
done
endef

# The clock tree starts from the repaired placement, not from the flow's own
# 3_place copy of the legalized one.
define run_place
$(TXLS_ORFS) do-place do-3_6_place_repair_timing
cp $(TXLS_RESULTS)/3_6_place_repair_timing.odb $(TXLS_RESULTS)/3_place.odb
$(call export_def,3_6_place_repair_timing.odb,$(1))
$(call report_modes,$(TXLS_RESULTS)/3_6_place_repair_timing.odb,$(2),place)
endef

define run_cts
$(TXLS_ORFS) do-cts
$(call export_def,4_cts.odb,$(1))
$(call report_modes,$(TXLS_RESULTS)/4_cts.odb,$(2),cts)
endef

# router violations and unrouted nets, added to a stage's report
define check_route
TXLS_ODB=$(1) TXLS_REPORT=$(abspath $(2)) TXLS_DRC=$(abspath $(2)).drc \
  $(LAYPNR) -exit -no_splash -threads $(TXLS_THREADS) flow/check_route.tcl > $(2).drc.log 2>&1
endef

define run_route
$(TXLS_ORFS) do-route
$(call export_def,5_route.odb,$(1))
$(call report_modes,$(TXLS_RESULTS)/5_route.odb,$(2),route)
$(call check_route,$(TXLS_RESULTS)/5_route.odb,$(2))
endef

# ECO rounds on the routed database, one session a mode, the functional mode
# last. Hold repair pads only the ends that miss its margin. TXLS_ECO_START
# names the database that the first round reads, and TXLS_ECO_LOCK keeps every
# cell of it in place.
TXLS_ECO_MODES = shift capture func
TXLS_ECO_START ?= 5_route.odb
TXLS_ECO_LOCK ?=
define run_eco
in=$(TXLS_ECO_START); \
for mode in $(TXLS_ECO_MODES); do \
  out=5_4_eco_$$mode; \
  TXLS_MODE=$$mode TXLS_ECO_SDC=$(abspath $(dir $(TXLS_SDC)))/$$mode.sdc TXLS_ECO_IN=$$in TXLS_ECO_OUT=$$out \
    TXLS_HOLD_ARGS=-hold_missed_only TXLS_ECO_LOCK=$(TXLS_ECO_LOCK) \
    $(TXLS_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=$$out > /dev/null \
    || { tail -5 $(TXLS_ORFS_WORK)/logs/asap7/txls/$(TXLS_VARIANT)/$$out.log; exit 1; }; \
  in=$$out.odb; \
done; \
cp $(TXLS_RESULTS)/$$in $(TXLS_RESULTS)/5_4_eco.odb
$(call export_def,5_4_eco.odb,$(1))
$(call report_modes,$(TXLS_RESULTS)/5_4_eco.odb,$(2),eco)
$(call check_route,$(TXLS_RESULTS)/5_4_eco.odb,$(2))
endef

# The final report takes the ECO's database in place of the flow's own fill
# step, which has nothing to add on this platform.
# release 1.1: the netlist patch and the spare cells on a copy of the released database
# $(1): netlist patch, $(2): summary of the changes
define run_eco_patch
mkdir -p $(TXLS_RESULTS) $(TXLS_ORFS_WORK)/reports/asap7/txls/$(TXLS_VARIANT)
cp $(TXLS_RELEASE_RESULTS)/6_final.odb $(TXLS_RESULTS)/5_5_release.odb
cp $(TXLS_RELEASE_RESULTS)/5_route.sdc $(TXLS_RESULTS)/5_route.sdc
TXLS_ECO_IN=5_5_release.odb TXLS_ECO_OUT=5_6_patch TXLS_ECO_SDC=$(abspath $(TXLS_SDC)) \
  TXLS_ECO_PATCH=$(abspath $(1)) TXLS_ECO_SPARES=$(abspath eco/spares.tcl) TXLS_ECO_SUMMARY=$(abspath $(2)) \
  TXLS_SCAN_CHAINS_IN=$(TXLS_RELEASE_RESULTS)/scan_chains.txt TXLS_SCAN_CHAINS_OUT=$(TXLS_RESULTS)/scan_chains.txt \
  $(TXLS_ORFS) run RUN_SCRIPT=$(abspath eco/apply.tcl) RUN_LOG_NAME_STEM=5_6_patch > /dev/null \
  || { tail -20 $(TXLS_ORFS_WORK)/logs/asap7/txls/$(TXLS_VARIANT)/5_6_patch.log; exit 1; }
endef

# release 1.2: the fix's nets routed alone in a scratch copy, the router's
# rule check over the fix's window, and a DEF read into the flow's database
# $(1): patched DEF, $(2): plan, $(3): work folder
define run_fix_route
rm -rf $(3) && mkdir -p $(3)
TXLS_LEFS="$(TXLS_LEFS)" TXLS_DEF_IN=$(abspath $(1)) TXLS_ROUTE_PLAN=$(abspath $(2)) \
  TXLS_WINDOW_MARGIN=$(ECO2_WINDOW_MARGIN) TXLS_ROUTE_BOTTOM=$(ECO2_ROUTE_BOTTOM) TXLS_ROUTE_TOP=$(ECO2_ROUTE_TOP) \
  TXLS_WINDOW_OUT=$(abspath $(3))/window.txt TXLS_ROUTE_DRC=$(abspath $(3))/route.drc TXLS_DEF_OUT=$(abspath $(3))/routed.def \
  $(TXLS_TIMER) eco/route_fix.tcl > $(3)/route.log 2>&1 || { tail -5 $(3)/route.log; exit 1; }
grep "route_fix:\|Total wire length =\|Violations left" $(3)/route.log
endef

# $(1): DEF, $(2): window, $(3): report
define run_fix_check
TXLS_LEFS="$(TXLS_LEFS)" TXLS_DEF_IN=$(abspath $(1)) TXLS_WINDOW=$(abspath $(2)) TXLS_CHECK_OUT=$(abspath $(3)) \
  $(TXLS_TIMER) eco/check_fix.tcl > $(3).log 2>&1 || { tail -3 $(3).log; exit 1; }
grep "check_fix:" $(3).log
endef

# $(1): DEF, $(2): database
define run_read_def
TXLS_LEFS="$(TXLS_LEFS)" TXLS_DEF=$(abspath $(1)) TXLS_ODB=$(2) \
  $(TXLS_TIMER) eco/read_def.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef

define run_final
cp $(TXLS_RESULTS)/5_4_eco.odb $(TXLS_RESULTS)/6_1_fill.odb
cp $(TXLS_RESULTS)/5_route.sdc $(TXLS_RESULTS)/6_1_fill.sdc
cp $(TXLS_RESULTS)/5_route.sdc $(TXLS_RESULTS)/6_final.sdc
$(TXLS_ORFS) do-6_report > /dev/null
cp $(TXLS_RESULTS)/6_final.def $(1)
$(call report_modes,$(TXLS_RESULTS)/6_final.odb,$(2),final)
$(call check_route,$(TXLS_RESULTS)/6_final.odb,$(2))
endef

define run_gds
$(TXLS_ORFS) do-gds > $(TXLS_BUILD)/gds.log 2>&1 || { tail -20 $(TXLS_BUILD)/gds.log; exit 1; }
endef

# hand-off views
# Each corner's timing model comes from a session of its own, with constraints
# that leave out the driving cells of the inputs, whose delay the model would
# otherwise count into every arc.
# $(1): output folder, $(2): parasitics in place of the flow's own
TXLS_CORNERS = slow typical fast
TXLS_VIEW_THREADS = 4
define run_views
rm -rf $(1) && mkdir -p $(1)/constraints
for file in $(dir $(TXLS_SDC))*.sdc $(dir $(TXLS_SDC))*.tcl; do \
  sed '/set_driving_cell/d' $$file > $(1)/constraints/$$(basename $$file); done
for corner in $(TXLS_CORNERS); do \
  TXLS_CORNER=$$corner TXLS_VIEWS=$(abspath $(1)) TXLS_ODB=$(TXLS_RESULTS)/6_final.odb \
    TXLS_SPEF=$(abspath $(or $(2),$(TXLS_RESULTS)/6_final.spef)) TXLS_VIEW_SDC=$(abspath $(1))/constraints/$(notdir $(TXLS_SDC)) \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    $(LAYPNR) -exit -no_splash -threads $(TXLS_VIEW_THREADS) flow/views.tcl > $(1)/$$corner.log 2>&1 \
    || { tail -5 $(1)/$$corner.log; exit 1; }; \
done
for mode in $(TXLS_MODES); do \
  TXLS_MODE=$$mode TXLS_VIEWS=$(abspath $(1)) TXLS_ODB=$(TXLS_RESULTS)/6_final.odb \
    TXLS_SPEF=$(abspath $(or $(2),$(TXLS_RESULTS)/6_final.spef)) TXLS_MODE_SDC=$(abspath $(dir $(TXLS_SDC)))/$$mode.sdc \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    $(LAYPNR) -exit -no_splash -threads $(TXLS_VIEW_THREADS) flow/view_sdc.tcl > $(1)/$$mode.log 2>&1 \
    || { tail -5 $(1)/$$mode.log; exit 1; }; \
done
rm -r $(1)/constraints
cp $(TXLS_RESULTS)/6_final.v $(1)/txls.v
cp $(or $(2),$(TXLS_RESULTS)/6_final.spef) $(1)/txls.spef
cp $(TXLS_RESULTS)/6_final.gds $(1)/txls.gds
cp $(TXLS_RESULTS)/6_final.def $(1)/txls.def
endef

# The placer's database is not readable by OpenROAD, so stages leave DEF.
define export_def
TXLS_ODB=$(TXLS_RESULTS)/$(1) TXLS_DEF=$(abspath $(2)) \
  $(LAYPNR) -exit -no_splash flow/write_def.tcl > $(2).log 2>&1
endef
