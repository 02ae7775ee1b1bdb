# Release 1.1: the STATUS clear as an ECO on the released layout of release 1.0.
# The RTL and test changes are patches applied to a copy, the netlist
# difference is applied to a copy of the released routed database, and the
# timing ECO rounds follow with every released cell held in place.
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_NETLIST = $(ECO_BUILD)/synth/txls.v
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
# Every new register is a scan flop, synchronizer stages too; only the clock
# controllers' own registers stay plain, as in release 1.0.
ECO_SCAN_EXCLUDE = u_lane_occ.* u_flit_occ.*

# the sources of release 1.0, which the ECOs patch in a copy
RELEASE_1_0 = releases/1.0

# the final DEF of release 1.0 (commit 333ff18, run signoff-3)
ECO_RELEASE_SHA256 = 1517d251443c3b8cf8a36c9b246e96519a18a7be087fa00593100d1f8f6648d6

ECO_SOURCES = $(RELEASE_1_0)/design.json $(wildcard $(RELEASE_1_0)/rtl/*.sv sim/*.sv $(RELEASE_1_0)/tb/*.sv $(RELEASE_1_0)/model/txls/*.py) \
  $(RELEASE_1_0)/tests/test_model.py

.PHONY: eco-reference eco-picture eco-equivalence eco-four-state eco-src eco-synth eco-release eco-release-bad eco-netpatch eco-netpatch-check eco-patch eco-timing \
  eco-final eco-gds eco-test-model

# Stamps hash the inputs when make runs, so files that the build itself writes
# (the patched copy, the netlists) count by content too.
$(eval $(call input_stamp,eco_src,$(ECO_SOURCES) $(ECO_PATCHES),))
$(eval $(call input_stamp,eco_synth,$(ECO_SRC)/design.json $(ECO_SRC)/rtl/*.sv tools/synth.tcl tools/tools.mk $(TXLS_SDC_FILES),$(TXLS_SDC)))
$(eval $(call input_stamp,eco_reference,$(ECO_NETLIST) $(TXLS_NETLIST) eco/netlist_diff.py,))
$(eval $(call input_stamp,eco_diff,$(ECO_NETLIST) $(TXLS_RELEASE_RESULTS)/6_final.v eco/netlist_diff.py,$(ECO_SCAN_EXCLUDE)))
$(eval $(call input_stamp,eco_patch,$(ECO_BUILD)/netlist.patch eco/apply.tcl eco/spares.tcl flow/config.mk tools/tools.mk $(TXLS_SDC_FILES),$(TXLS_SDC)))
$(eval $(call input_stamp,eco_timing,$(ECO_BUILD)/patch.def flow/eco.tcl flow/report_timing.tcl flow/check_route.tcl $(foreach mode,$(TXLS_MODES),$(dir $(TXLS_SDC))$(mode).sdc),$(TXLS_SDC)))
$(eval $(call input_stamp,eco_final,$(ECO_BUILD)/eco.def flow/final_report.tcl,))

eco-src: $(ECO_DESIGN)

# the changed sources: a copy of the design's files with patches applied, and
# a design description whose paths lead into the copy
# $(1): folder of the copy, $(2): patches in order, $(3): design description
define eco_sources
rm -rf $(1)
mkdir -p $(1)/tests
cp -r $(RELEASE_1_0)/rtl $(RELEASE_1_0)/tb $(RELEASE_1_0)/model $(RELEASE_1_0)/design.json sim $(1)/
cp -r $(RELEASE_1_0)/tests/test_model.py tests/cases $(1)/tests/
for patch in $(2); do \
  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -r - -d $(1) < $$patch \
    || { echo "eco-src: $$patch does not apply"; exit 1; }; done
$(call design_paths,$(1)/design.json,$(1)/,$(3))
endef

$(ECO_DESIGN): $(TXLS_STAMPS)/eco_src.sha256
	$(call eco_sources,$(ECO_SRC),$(ECO_PATCHES),$@)

eco-test-model: $(ECO_DESIGN)
	cd $(ECO_SRC) && python3 -m unittest discover -s tests -p 'test_*.py'

# synthesis of the changed RTL, as for release 1.0
eco-synth: $(ECO_NETLIST)

$(TXLS_STAMPS)/eco_synth.sha256: $(ECO_DESIGN)

$(ECO_NETLIST): $(TXLS_STAMPS)/eco_synth.sha256
	$(call run_synthesis,$(ECO_BUILD)/synth)
$(ECO_NETLIST): private TXLS_DESIGN = $(ECO_DESIGN)

# The ECO starts only from the released layout: its final DEF must have the
# checksum that the sign-off of release 1.0 recorded.
ECO_RELEASE_DEF ?= $(TXLS_BUILD)/final.def

eco-release: $(ECO_RELEASE_DEF)
	@sum=$$(sha256sum < $< | cut -d' ' -f1); \
	if [ "$$sum" != "$(ECO_RELEASE_SHA256)" ]; then \
	  echo "eco-release: FAIL, $< has SHA-256 $$sum, release 1.0 has $(ECO_RELEASE_SHA256)"; exit 1; fi
	@echo "eco-release: $< is the released layout of release 1.0 (SHA-256 $(ECO_RELEASE_SHA256))"

# a copy with one character changed must be refused
eco-release-bad: $(TXLS_BUILD)/final.def
	@mkdir -p $(ECO_BUILD)/cases
	sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $< > $(ECO_BUILD)/cases/changed.def
	@if $(MAKE) --no-print-directory eco-release ECO_RELEASE_DEF=$(ECO_BUILD)/cases/changed.def \
	  > $(ECO_BUILD)/cases/changed.out 2>&1; then \
	  echo "eco-release-bad: a changed DEF passed"; exit 1; fi
	@grep FAIL $(ECO_BUILD)/cases/changed.out
	@echo "eco-release-bad: the changed DEF was refused"

# difference of the new netlist from the released one, as a patch
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)

eco-netpatch: $(ECO_BUILD)/netlist.patch

$(TXLS_STAMPS)/eco_diff.sha256: $(ECO_NETLIST) $(TXLS_BUILD)/final.def

$(ECO_BUILD)/netlist.patch: $(TXLS_STAMPS)/eco_diff.sha256 | eco-release
	python3 eco/netlist_diff.py --released $(TXLS_RELEASE_RESULTS)/6_final.v --new $(ECO_NETLIST) \
	  --liberty $(ECO_LIBERTY) --scan-exclude $(ECO_SCAN_EXCLUDE) --work $(ECO_BUILD)/diff --out $@.new > $(ECO_BUILD)/diff.log \
	  || { cat $(ECO_BUILD)/diff.log; exit 1; }
	sed -e 's|$(abspath $(TXLS_BUILD))|build/txls|g' $@.new > $@ && rm $@.new
	@tail -5 $(ECO_BUILD)/diff.log

# The reference of the sign-off's equivalence check: the synthesized netlist
# of release 1.0 with the same kind of difference applied. A plain synthesis of
# the changed RTL rebuilds the CRC trees in another form, which the proof of the
# final netlist against it cannot decide.
ECO_REFERENCE = $(ECO_BUILD)/synth/txls_eco.v

eco-reference: $(ECO_REFERENCE)

$(TXLS_STAMPS)/eco_reference.sha256: $(ECO_NETLIST) $(TXLS_NETLIST)

$(ECO_REFERENCE): $(TXLS_STAMPS)/eco_reference.sha256
	python3 eco/netlist_diff.py --released $(TXLS_NETLIST) --new $(ECO_NETLIST) \
	  --liberty $(ECO_LIBERTY) --scan-exclude '*' --work $(ECO_BUILD)/reference --out $(ECO_BUILD)/synth/reference.patch \
	  --netlist $@.new > $(ECO_BUILD)/reference.log || { cat $(ECO_BUILD)/reference.log; exit 1; }
	mv $@.new $@
	@tail -5 $(ECO_BUILD)/reference.log

# the committed copy is the one that the build writes
eco-netpatch-check: $(ECO_BUILD)/netlist.patch
	@if ! cmp -s $< eco/txls-1.1.netpatch; then diff eco/txls-1.1.netpatch $< | head -5; \
	  echo "eco-netpatch-check: eco/txls-1.1.netpatch differs from the build's patch"; exit 1; fi
	@echo "eco-netpatch-check: eco/txls-1.1.netpatch is the build's patch"

# the patch and the spare cells on a copy of the released database
eco-patch: $(ECO_BUILD)/patch.def

$(TXLS_STAMPS)/eco_patch.sha256: $(ECO_BUILD)/netlist.patch

$(ECO_BUILD)/patch.def: $(TXLS_STAMPS)/eco_patch.sha256
	$(call run_eco_patch,$(ECO_BUILD)/netlist.patch,$(ECO_BUILD)/changes.txt)
	$(call export_def,5_6_patch.odb,$@)
	$(call report_modes,$(TXLS_RESULTS)/5_6_patch.odb,$(ECO_BUILD)/patch_timing.txt,patch)
	$(call check_route,$(TXLS_RESULTS)/5_6_patch.odb,$(ECO_BUILD)/patch_timing.txt)
$(ECO_BUILD)/patch.def: private TXLS_VARIANT = eco

# the timing and hold ECO rounds of release 1.0, with the released cells held
eco-timing: $(ECO_BUILD)/eco.def

$(TXLS_STAMPS)/eco_timing.sha256: $(ECO_BUILD)/patch.def

$(ECO_BUILD)/eco.def: $(TXLS_STAMPS)/eco_timing.sha256
	$(call run_eco,$@,$(ECO_BUILD)/eco_timing.txt)
$(ECO_BUILD)/eco.def: private TXLS_VARIANT = eco
$(ECO_BUILD)/eco.def: private TXLS_ECO_START = 5_6_patch.odb
$(ECO_BUILD)/eco.def: private TXLS_ECO_LOCK = 1

eco-final: $(ECO_BUILD)/final.def

$(TXLS_STAMPS)/eco_final.sha256: $(ECO_BUILD)/eco.def

$(ECO_BUILD)/final.def: $(TXLS_STAMPS)/eco_final.sha256
	$(call run_final,$@,$(ECO_BUILD)/final_timing.txt)
$(ECO_BUILD)/final.def: private TXLS_VARIANT = eco

eco-gds: $(TXLS_ORFS_WORK)/results/asap7/txls/eco/6_final.gds

$(TXLS_ORFS_WORK)/results/asap7/txls/eco/6_final.gds: $(ECO_BUILD)/final.def
	$(call run_gds)
$(TXLS_ORFS_WORK)/results/asap7/txls/eco/6_final.gds: private TXLS_VARIANT = eco

# no control output unknown after reset, on the changed RTL and its synthesized netlist
eco-four-state: $(ECO_NETLIST)
	tests/four_state.sh --design-root $(ECO_SRC) --work $(ECO_BUILD)/four_state/rtl
	tests/four_state.sh --netlist $(ECO_NETLIST) --work $(ECO_BUILD)/four_state/netlist

# The ECO's final netlist against the changed RTL. The inner make takes the
# final DEF as made: with TXLS_DESIGN set to the changed design, it would
# otherwise see the synthesis stamp of release 1.0 change and rebuild the
# released layout from the changed RTL.
eco-equivalence: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory -o $(ECO_BUILD)/final.def equivalence TXLS_VARIANT=eco TXLS_DESIGN=$(ECO_DESIGN) TXLS_EQ=$(ECO_BUILD)/eq \
	  TXLS_EQ_STAGES=$(ECO_BUILD)/synth/stages TXLS_LAST_DEF=$(ECO_BUILD)/final.def

# floorplan picture of the ECO's final layout, spare cells in black
eco-picture: $(ECO_BUILD)/floorplan.png

$(ECO_BUILD)/floorplan.png: $(ECO_BUILD)/final.def flow/unit_picture.py
	$(or $(PYTHON_EXE),python3) flow/unit_picture.py --def $< --lef $(TXLS_LEFS) --out $@ > $@.log
