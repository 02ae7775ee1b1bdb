# Release 1.2: the STATUS write-back as a metal-only ECO on the layout of
# release 1.1. The RTL and test changes of 1.2 are patches applied after those
# of 1.1 to a copy of the sources. The fix uses spare cells of release 1.1
# only: no cell is added, removed, resized or moved.
ECO2_BUILD = build/eco2
ECO2_SRC = $(ECO2_BUILD)/src
ECO2_DESIGN = $(ECO2_BUILD)/design.json
ECO2_NETLIST = $(ECO2_BUILD)/synth/txls.v
ECO2_PATCHES = $(wildcard eco/rtl-1.2.patch eco/model-1.2.patch eco/bench-1.2.patch)

.PHONY: eco2-src eco2-synth eco2-test-model

$(eval $(call input_stamp,eco2_src,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES),))
$(eval $(call input_stamp,eco2_synth,$(ECO2_SRC)/design.json $(ECO2_SRC)/rtl/*.sv tools/synth.tcl tools/tools.mk $(TXLS_SDC_FILES),$(TXLS_SDC)))

# the changed sources: the patches of 1.1, then those of 1.2, on a copy
eco2-src: $(ECO2_DESIGN)

$(ECO2_DESIGN): $(TXLS_STAMPS)/eco2_src.sha256
	$(call eco_sources,$(ECO2_SRC),$(ECO_PATCHES) $(ECO2_PATCHES),$@)

eco2-test-model: $(ECO2_DESIGN)
	cd $(ECO2_SRC) && python3 -m unittest discover -s tests -p 'test_*.py'

# synthesis of the changed RTL, as for release 1.0; the netlist is the
# reference that the fix must equal, not a layout's netlist
eco2-synth: $(ECO2_NETLIST)

$(TXLS_STAMPS)/eco2_synth.sha256: $(ECO2_DESIGN)

$(ECO2_NETLIST): $(TXLS_STAMPS)/eco2_synth.sha256
	$(call run_synthesis,$(ECO2_BUILD)/synth)
$(ECO2_NETLIST): private TXLS_DESIGN = $(ECO2_DESIGN)

# The fix starts only from the released layout of release 1.1: its final DEF
# must have the checksum that a clean rebuild of commit 74699f1 gave (the
# build of run signoff-5).
ECO2_RELEASE_SHA256 = 3f024fa12d787b46c69b08ca00db9b81eee127996e1943a18d8f37dc2dbc4f9f
ECO2_RELEASE_DEF ?= $(ECO_BUILD)/final.def
ECO2_RELEASE_NETLIST = $(TXLS_ORFS_WORK)/results/asap7/txls/eco/6_final.v
ECO2_FIX = eco/txls-1.2.fix

# the masks that the fix may change, chosen before it was routed
ECO2_LAYERS = M1 V1 M2 V2 M3
ECO2_ROUTE_BOTTOM = M2
ECO2_ROUTE_TOP = M3
ECO2_WINDOW_MARGIN = 15

.PHONY: eco2-release eco2-release-bad eco2-reference eco2-fix-check eco2-fix-check-bad eco2-patch eco2-route \
  eco2-final eco2-gds eco2-equivalence eco2-four-state eco2-picture eco2-margins

$(eval $(call input_stamp,eco2_reference,$(ECO2_NETLIST) $(ECO_REFERENCE) eco/netlist_diff.py,))
$(eval $(call input_stamp,eco2_patch,$(ECO2_RELEASE_DEF) $(ECO2_FIX) eco/spare_fix.py,$(ECO2_LAYERS)))
$(eval $(call input_stamp,eco2_route,$(ECO2_BUILD)/patch.def eco/route_fix.tcl eco/check_fix.tcl eco/spare_fix.py tools/tools.mk,$(ECO2_LAYERS) $(ECO2_ROUTE_BOTTOM) $(ECO2_ROUTE_TOP) $(ECO2_WINDOW_MARGIN)))
$(eval $(call input_stamp,eco2_final,$(ECO2_BUILD)/fixed.def flow/final_report.tcl eco/read_def.tcl,))

eco2-release: $(ECO2_RELEASE_DEF)
	@sum=$$(sha256sum < $< | cut -d' ' -f1); \
	if [ "$$sum" != "$(ECO2_RELEASE_SHA256)" ]; then \
	  echo "eco2-release: FAIL, $< has SHA-256 $$sum, release 1.1 has $(ECO2_RELEASE_SHA256)"; exit 1; fi
	@echo "eco2-release: $< is the released layout of release 1.1 (SHA-256 $(ECO2_RELEASE_SHA256))"

# a copy with one character changed must be refused
eco2-release-bad: $(ECO2_RELEASE_DEF)
	@mkdir -p $(ECO2_BUILD)/cases
	sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $< > $(ECO2_BUILD)/cases/changed.def
	@if $(MAKE) --no-print-directory eco2-release ECO2_RELEASE_DEF=$(ECO2_BUILD)/cases/changed.def \
	  > $(ECO2_BUILD)/cases/changed.out 2>&1; then \
	  echo "eco2-release-bad: a changed DEF passed"; exit 1; fi
	@grep FAIL $(ECO2_BUILD)/cases/changed.out
	@echo "eco2-release-bad: the changed DEF was refused"

# The reference of the sign-off's equivalence check: the reference of release
# 1.1 with the difference to the new synthesis applied, as for release 1.1.
ECO2_REFERENCE = $(ECO2_BUILD)/synth/txls_eco2.v

eco2-reference: $(ECO2_REFERENCE)

$(TXLS_STAMPS)/eco2_reference.sha256: $(ECO2_NETLIST) $(ECO_REFERENCE)

$(ECO2_REFERENCE): $(TXLS_STAMPS)/eco2_reference.sha256
	python3 eco/netlist_diff.py --released $(ECO_REFERENCE) --new $(ECO2_NETLIST) \
	  --liberty $(ECO_LIBERTY) --scan-exclude '*' --work $(ECO2_BUILD)/reference --out $(ECO2_BUILD)/synth/reference.patch \
	  --netlist $@.new > $(ECO2_BUILD)/reference.log || { cat $(ECO2_BUILD)/reference.log; exit 1; }
	mv $@.new $@
	@tail -3 $(ECO2_BUILD)/reference.log

# The fix applied to the netlist of release 1.1 must equal the reference at
# every register, macro, clock gate and output, each point proved. The unused
# spare flops are no points of the reference. Without the fix the same
# comparison must find the changed points.
ECO2_FIX_DIFF = python3 eco/netlist_diff.py --liberty $(ECO_LIBERTY) --scan-exclude $(ECO_SCAN_EXCLUDE) --ignore 'spare_*_flop_*'

eco2-fix-check: $(ECO2_REFERENCE) $(ECO2_BUILD)/patch.def
	python3 eco/spare_fix.py --fix $(ECO2_FIX) --netlist $(ECO2_RELEASE_NETLIST) $(ECO2_BUILD)/fixed.v
	$(ECO2_FIX_DIFF) --released $(ECO2_BUILD)/fixed.v --new $(ECO2_REFERENCE) --work $(ECO2_BUILD)/fix_check \
	  --out $(ECO2_BUILD)/fix_check.patch > $(ECO2_BUILD)/fix_check.log 2>&1 || { tail -5 $(ECO2_BUILD)/fix_check.log; exit 1; }
	@tail -2 $(ECO2_BUILD)/fix_check.log
	@grep -q "^netlist_diff: 0 changed points, 0 new points" $(ECO2_BUILD)/fix_check.log \
	  || { echo "eco2-fix-check: FAIL, the fixed netlist of release 1.1 differs from the reference"; exit 1; }
	@grep -q "given to the solver, 0 undecided" $(ECO2_BUILD)/fix_check.log \
	  || { echo "eco2-fix-check: FAIL, points are left undecided"; exit 1; }
	@echo "eco2-fix-check: the fixed netlist equals the reference at every point"

eco2-fix-check-bad: $(ECO2_REFERENCE)
	$(ECO2_FIX_DIFF) --released $(ECO2_RELEASE_NETLIST) --new $(ECO2_REFERENCE) --work $(ECO2_BUILD)/fix_check_bad \
	  --out $(ECO2_BUILD)/fix_check_bad.patch > $(ECO2_BUILD)/fix_check_bad.log 2>&1 || { tail -5 $(ECO2_BUILD)/fix_check_bad.log; exit 1; }
	@grep "changed points" $(ECO2_BUILD)/fix_check_bad.log
	@if grep -q "^netlist_diff: 0 changed points" $(ECO2_BUILD)/fix_check_bad.log; then \
	  echo "eco2-fix-check-bad: the netlist without the fix passed"; exit 1; fi
	@echo "eco2-fix-check-bad: the netlist without the fix differs, as it must"

# the fix on a copy of the released DEF: spare inputs leave the tie net, the
# freed pins are cut off, and the nets to route are planned
eco2-patch: $(ECO2_BUILD)/patch.def

$(TXLS_STAMPS)/eco2_patch.sha256: | eco2-release

$(ECO2_BUILD)/patch.def: $(TXLS_STAMPS)/eco2_patch.sha256
	@mkdir -p $(ECO2_BUILD)
	python3 eco/spare_fix.py --fix $(ECO2_FIX) --def $(ECO2_RELEASE_DEF) $@.new --lef $(TXLS_LEFS) --layers $(ECO2_LAYERS) \
	  --plan $(ECO2_BUILD)/plan.txt --report $(ECO2_BUILD)/cut.txt --nets $(ECO2_BUILD)/nets.txt
	mv $@.new $@

# the fix's nets routed alone and spliced into the patched DEF, then the
# router's rule check over the fix's window
eco2-route: $(ECO2_BUILD)/fixed.def

$(TXLS_STAMPS)/eco2_route.sha256: $(ECO2_BUILD)/patch.def

$(ECO2_BUILD)/fixed.def: $(TXLS_STAMPS)/eco2_route.sha256
	$(call run_fix_route,$(ECO2_BUILD)/patch.def,$(ECO2_BUILD)/plan.txt,$(ECO2_BUILD)/route)
	python3 eco/spare_fix.py --fix $(ECO2_FIX) --def $(ECO2_BUILD)/patch.def $@.new --lef $(TXLS_LEFS) --layers $(ECO2_LAYERS) \
	  --plan $(ECO2_BUILD)/plan.txt --splice $(ECO2_BUILD)/route/routed.def
	$(call run_fix_check,$@.new,$(ECO2_BUILD)/route/window.txt,$(ECO2_BUILD)/route/check.rpt)
	mv $@.new $@

# the router's rule check over the fix's window, on any DEF; a copy in which
# one wire of a new net is drawn again on another must fail it
ECO2_CHECK_DEF ?= $(ECO2_BUILD)/fixed.def

.PHONY: eco2-check-fix eco2-check-fix-bad

eco2-check-fix: $(ECO2_CHECK_DEF)
	$(call run_fix_check,$(ECO2_CHECK_DEF),$(ECO2_BUILD)/route/window.txt,$(ECO2_BUILD)/cases/check.rpt)

eco2-check-fix-bad: $(ECO2_BUILD)/fixed.def
	@mkdir -p $(ECO2_BUILD)/cases
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  entry = re.search(r"\n    - eco2_status_zero_15_11 .*?;\n", text, re.S).group(0); \
	  wire = re.search(r"(M2 \( \d+ \d+ \) \( \S+ \S+ \))\n", entry).group(1); \
	  text = re.sub(r"(\n    - eco2_status_zero_7_5 [^\n]*\n      \+ ROUTED )", r"\g<1>" + wire + "\n      NEW ", text, 1); \
	  open(sys.argv[2], "w").write(text)' $< $(ECO2_BUILD)/cases/short.def
	@if $(MAKE) --no-print-directory eco2-check-fix ECO2_CHECK_DEF=$(ECO2_BUILD)/cases/short.def \
	  > $(ECO2_BUILD)/cases/short.out 2>&1; then \
	  echo "eco2-check-fix-bad: a copy with a short passed"; exit 1; fi
	@grep "check_fix:" $(ECO2_BUILD)/cases/short.out
	@echo "eco2-check-fix-bad: the copy with a short was refused"

# the fixed DEF as the flow's database, then the final report and timing of
# every mode; the base layers and every other wire are those of release 1.1
eco2-final: $(ECO2_BUILD)/final.def

$(TXLS_STAMPS)/eco2_final.sha256: $(ECO2_BUILD)/fixed.def

$(ECO2_BUILD)/final.def: $(TXLS_STAMPS)/eco2_final.sha256
	mkdir -p $(TXLS_RESULTS) $(TXLS_ORFS_WORK)/reports/asap7/txls/eco2
	cp $(TXLS_ORFS_WORK)/results/asap7/txls/eco/5_route.sdc $(TXLS_RESULTS)/5_route.sdc
	cp $(TXLS_ORFS_WORK)/results/asap7/txls/eco/scan_chains.txt $(TXLS_RESULTS)/scan_chains.txt
	$(call run_read_def,$(ECO2_BUILD)/fixed.def,$(TXLS_RESULTS)/5_4_eco.odb)
	$(call run_final,$@,$(ECO2_BUILD)/final_timing.txt)
$(ECO2_BUILD)/final.def: private TXLS_VARIANT = eco2

eco2-gds: $(TXLS_ORFS_WORK)/results/asap7/txls/eco2/6_final.gds

$(TXLS_ORFS_WORK)/results/asap7/txls/eco2/6_final.gds: $(ECO2_BUILD)/final.def
	$(call run_gds)
$(TXLS_ORFS_WORK)/results/asap7/txls/eco2/6_final.gds: private TXLS_VARIANT = eco2

# floorplan picture of the fixed layout, the spare cells that the fix uses ringed
ECO2_USED_SPARES = $(shell awk '$$1 == "use" { print $$2 }' $(ECO2_FIX))

eco2-picture: $(ECO2_BUILD)/floorplan.png

$(ECO2_BUILD)/floorplan.png: $(ECO2_BUILD)/final.def flow/unit_picture.py $(ECO2_FIX)
	$(or $(PYTHON_EXE),python3) flow/unit_picture.py --def $< --lef $(TXLS_LEFS) --out $@ \
	  --mark $(ECO2_USED_SPARES) --mark-label "spare cells used by release 1.2" > $@.log

# no control output unknown after reset, on the changed RTL and its synthesized netlist
eco2-four-state: $(ECO2_NETLIST)
	tests/four_state.sh --design-root $(ECO2_SRC) --work $(ECO2_BUILD)/four_state/rtl
	tests/four_state.sh --netlist $(ECO2_NETLIST) --work $(ECO2_BUILD)/four_state/netlist

# the fixed layout's netlist against the changed RTL, with the final DEF taken as made
eco2-equivalence: $(ECO2_BUILD)/final.def
	$(MAKE) --no-print-directory -o $(ECO2_BUILD)/final.def equivalence TXLS_VARIANT=eco2 TXLS_DESIGN=$(ECO2_DESIGN) TXLS_EQ=$(ECO2_BUILD)/eq \
	  TXLS_EQ_STAGES=$(ECO2_BUILD)/synth/stages TXLS_LAST_DEF=$(ECO2_BUILD)/final.def

# margin by path class on the fixed layout, with the parasitics and figures of
# its last sign-off run
eco2-margins:
	$(MAKE) --no-print-directory margins MARGINS_DEF=$(ECO2_BUILD)/final.def MARGINS_PARASITICS=build/signoff/txls-eco2/parasitics \
	  MARGINS_SIGNOFF=build/signoff/txls-eco2/report.json MARGINS_WORK=build/margins-eco2

# The final DEF of release 1.2 (commit a88411a, run signoff-7) is the start of
# the frozen check of release 2.0, so every rebuild must give it again.
ECO2_FINAL_SHA256 = 648d2280381f450c97020b5b4b7dd380992407dfa085d937c903ca10a7a69ea9
ECO2_FINAL_DEF ?= $(ECO2_BUILD)/final.def

.PHONY: eco2-final-check eco2-final-check-bad

eco2-final-check: $(ECO2_FINAL_DEF)
	@sum=$$(sha256sum < $< | cut -d' ' -f1); \
	if [ "$$sum" != "$(ECO2_FINAL_SHA256)" ]; then \
	  echo "eco2-final-check: FAIL, $< has SHA-256 $$sum, release 1.2 has $(ECO2_FINAL_SHA256)"; exit 1; fi
	@echo "eco2-final-check: $< is the released layout of release 1.2 (SHA-256 $(ECO2_FINAL_SHA256))"

# a copy with one character changed must be refused
eco2-final-check-bad: $(ECO2_BUILD)/final.def
	@mkdir -p $(ECO2_BUILD)/cases
	sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $< > $(ECO2_BUILD)/cases/final_changed.def
	@if $(MAKE) --no-print-directory eco2-final-check ECO2_FINAL_DEF=$(ECO2_BUILD)/cases/final_changed.def \
	  > $(ECO2_BUILD)/cases/final_changed.out 2>&1; then \
	  echo "eco2-final-check-bad: a changed DEF passed"; exit 1; fi
	@grep FAIL $(ECO2_BUILD)/cases/final_changed.out
	@echo "eco2-final-check-bad: the changed DEF was refused"
