# Power of one release on the sign-off's window (x16) and on the windows in signoff/power, each run into
# its own sign-off folder. Release 2.0 repeats them with POWER_CONFIG=$(SIGNOFF_CONFIG) POWER_OUT=build/signoff/p20.
POWER_CONFIG ?= $(SIGNOFF_CONFIG_1_2)
POWER_OUT ?= build/signoff/p12
POWER_WINDOWS ?= x16 x8 x4 stalled
POWER_JOBS ?= 4
POWER_STEM = $(basename $(notdir $(POWER_CONFIG)))
POWER_TIMER ?= openroad -exit -no_splash -threads 1

.PHONY: power-configs power-windows power-breakdown power-bound

# a copy of the release's configuration for each other window
power-configs: $(foreach window,$(filter-out x16,$(POWER_WINDOWS)),signoff/power/$(POWER_STEM)_$(window).toml)

signoff/power/$(POWER_STEM)_%.toml: $(POWER_CONFIG) signoff/power/%.toml flow/power_config.py
	python3 flow/power_config.py $(POWER_CONFIG) signoff/power/$*.toml $@

power-windows: power-configs
	@status=0; \
	for window in $(POWER_WINDOWS); do \
	  config=signoff/power/$(POWER_STEM)_$$window.toml; \
	  [ $$window = x16 ] && config=$(POWER_CONFIG); \
	  $(SIGNOFF) run $$config --only power -j $(POWER_JOBS) --out $(POWER_OUT)-$$window || { status=1; continue; }; \
	  $(MAKE) --no-print-directory power-breakdown POWER_RUN=$(POWER_OUT)-$$window POWER_RUN_CONFIG=$$config || status=1; \
	done; \
	exit $$status

# the breakdown of any run with the power check, the whole sign-off's included (POWER_RUN=build/signoff/txls-r2)
POWER_RUN ?= $(POWER_OUT)-x16
POWER_RUN_CONFIG ?= $(POWER_CONFIG)

power-breakdown:
	python3 flow/power_breakdown.py $(POWER_RUN) --config $(POWER_RUN_CONFIG) --timer "$(POWER_TIMER)" > $(POWER_RUN)/breakdown.txt \
	  || { cat $(POWER_RUN)/breakdown.txt; exit 1; }
	cat $(POWER_RUN)/breakdown.txt

# The most that threshold and size recovery can give on the layout of a run with the power check
# (flow/power_vt_bound.tcl): the cells are swapped in the sign-off's own power session, timing unseen.
POWER_BOUND_CORNER ?= SS

power-bound:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 POWER_RUN=$(abspath $(POWER_RUN)) POWER_CORNER=$(POWER_BOUND_CORNER) \
	  $(POWER_TIMER) flow/power_vt_bound.tcl > $(POWER_RUN)/bound.log 2>&1 || { tail -5 $(POWER_RUN)/bound.log; exit 1; }
	@grep -q "^VT BOUND DONE" $(POWER_RUN)/bound.log || { echo "power-bound: the session did not finish"; tail -5 $(POWER_RUN)/bound.log; exit 1; }
	grep -E "^(PORT CELLS|CELLS|STEP|BOUND)" $(POWER_RUN)/bound.log > $(POWER_RUN)/bound.txt
	cat $(POWER_RUN)/bound.txt
