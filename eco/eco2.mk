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
