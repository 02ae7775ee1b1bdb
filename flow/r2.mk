# Release 2.0 is built from the project's root in build/r2 by the stage rules
# of flow.mk, through a make of its own with the settings of flow/r2/config.mk.
R2_BUILD = build/r2
R2_CONFIG = flow/r2/config.mk
R2_CTS_ARGS = -max_skew 40
# The ECO repairs capture mode first, which takes the bulk of the setup repair,
# then the hold of shift mode, and func mode last. Shift mode times the input
# ports' hold against the mean scan_clk arrival, and each setup repair after
# it takes back part of that margin, so only the small func repair follows it.
# Hold buffers placed after the func repair slowed the func setup from
# flit_dlp_data[15] into the assembler's count of sequenced transfers.
R2_ECO_MODES = capture shift func
R2_VARS = TXLS_BUILD=$(R2_BUILD) TXLS_SOURCE=. TXLS_DESIGN=design.json TXLS_CONFIG=$(R2_CONFIG) \
  TXLS_CTS_ARGS="$(R2_CTS_ARGS)" TXLS_ECO_MODES="$(R2_ECO_MODES)"
R2_MAKE = $(MAKE) --no-print-directory $(R2_VARS)
R2_SIGNOFF_CONFIG = signoff/txls_r2.toml

# the final DEF of release 1.2, the start of the frozen check
R2_START_DEF = build/eco2/final.def

.PHONY: r2-synth r2-floorplan r2-place r2-cts r2-route r2-eco r2-final r2-gds r2-frozen r2-early r2-equivalence \
  r2-check-floorplan r2-check-flow

r2-synth:
	$(R2_MAKE) synth

r2-floorplan:
	$(R2_MAKE) floorplan

r2-place:
	$(R2_MAKE) place

r2-cts:
	$(R2_MAKE) cts

r2-route:
	$(R2_MAKE) route

r2-eco:
	$(R2_MAKE) eco

r2-final:
	$(R2_MAKE) final

r2-gds:
	$(R2_MAKE) gds

# the chip boundary and the power grid against release 1.2, on the final DEF
r2-frozen: r2-final eco2-final-check
	$(SIGNOFF) run $(R2_SIGNOFF_CONFIG) --only frozen --out build/signoff/r2-frozen

# the checks that the landing check runs on release 2.0 before routing
r2-early:
	$(R2_MAKE) place
	$(SIGNOFF) run $(R2_SIGNOFF_CONFIG) --early $(R2_BUILD)/place.def --out build/signoff/r2-early

# The floorplan check reads the settings that 2.0 shares with 1.0, because it
# takes the core's utilization as the flow's own setting.
r2-check-floorplan:
	$(R2_MAKE) check-floorplan

r2-equivalence:
	$(R2_MAKE) equivalence TXLS_EQ=$(R2_BUILD)/eq

# unconstrained ends, unmatched constraints, illegal macros, supplies, unrouted
# nets, router violations and slack not in tb/pending, on the final layout
r2-check-flow:
	$(R2_MAKE) check-flow

# Stages of 2.0 are redone when its own settings and scripts change too.
ifeq ($(TXLS_CONFIG),$(R2_CONFIG))
$(eval $(call input_stamp,r2_floorplan,$(R2_CONFIG),))
$(eval $(call input_stamp,r2_place,$(R2_CONFIG) flow/r2/place.tcl,))
$(eval $(call input_stamp,r2_cts,$(R2_CONFIG) flow/r2/cts.tcl flow/r2/post_cts.tcl flow/r2/scan_clk_branch.tcl flow/r2/scan_enable.tcl flow/r2/lane_port_branches.tcl eco/spares.tcl,$(TXLS_CTS_ARGS)))
$(eval $(call input_stamp,r2_route,$(R2_CONFIG) flow/r2/route.tcl,))
$(eval $(call input_stamp,r2_eco,$(R2_CONFIG) flow/r2/port_buffers.tcl,$(TXLS_ECO_MODES)))

$(TXLS_BUILD)/floorplan.def: $(TXLS_STAMPS)/r2_floorplan.sha256
$(TXLS_BUILD)/place.def: $(TXLS_STAMPS)/r2_place.sha256
$(TXLS_BUILD)/cts.def: $(TXLS_STAMPS)/r2_cts.sha256
$(TXLS_BUILD)/route.def: $(TXLS_STAMPS)/r2_route.sha256
$(TXLS_BUILD)/eco.def: $(TXLS_STAMPS)/r2_eco.sha256
endif

# floorplan picture of the final layout, the 36 macro clock gates ringed
R2_GATE_PATTERN = u_(fifo|replay)\.g_ram\\\[[0-9]+\\\]\.u_ram\.u_(read_gate|write_gate|gate)\.u_cell

.PHONY: r2-picture

r2-picture: $(R2_BUILD)/floorplan_gates.png

$(R2_BUILD)/floorplan_gates.png: $(R2_BUILD)/final.def flow/unit_picture.py
	$(or $(PYTHON_EXE),python3) flow/unit_picture.py --def $< --lef $(TXLS_LEFS) --out $@ --ring-each \
	  --mark $$(grep -oE '^ +- $(R2_GATE_PATTERN) ' $< | awk '{ gsub(/\\/, "", $$2); print $$2 }') \
	  --mark-label "macro clock gates of release 2.0" > $@.log
