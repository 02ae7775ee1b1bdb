CHECK_FLOW_CONFIG ?= $(SIGNOFF_CONFIG)
CHECK_FLOW = python3 tests/check_flow.py --config $(CHECK_FLOW_CONFIG) --messages tools/flow_messages.toml --lef $(TXLS_LEFS)
CHECK_FLOW_CASE = tests/cases/check_flow

.PHONY: check-flow check-flow-bad

CHECK_FLOW_DEF ?= $(TXLS_BUILD)/final.def
CHECK_FLOW_TIMING ?= $(TXLS_BUILD)/final_timing.txt
CHECK_FLOW_BUILD ?= $(TXLS_BUILD)

check-flow: $(TXLS_BUILD)/final.def
	$(CHECK_FLOW) --stage route --def $(CHECK_FLOW_DEF) --timing $(CHECK_FLOW_TIMING) --pending tb/pending \
	  --log $(CHECK_FLOW_BUILD)/synth/synth.log $(CHECK_FLOW_BUILD)/*.log $(TXLS_ORFS_WORK)/logs/asap7/txls/$(TXLS_VARIANT)/*.log

# The case passes as it stands. With an unlisted setup miss the script must fail, and for that reason.
check-flow-bad:
	$(CHECK_FLOW) --stage place --def $(CHECK_FLOW_CASE)/place.def --timing $(CHECK_FLOW_CASE)/timing.txt \
	  --pending $(CHECK_FLOW_CASE)/pending --log $(CHECK_FLOW_CASE)/flow.log
	@mkdir -p build/ci
	@status=0; \
	$(CHECK_FLOW) --stage place --def $(CHECK_FLOW_CASE)/place.def --timing tests/cases/check_flow_unlisted_slack.txt \
	  --pending $(CHECK_FLOW_CASE)/pending --log $(CHECK_FLOW_CASE)/flow.log > build/ci/check_flow_bad.txt || status=$$?; \
	cat build/ci/check_flow_bad.txt; \
	if [ $$status -eq 1 ] && grep -q "on lane_clk in mode func, not listed" build/ci/check_flow_bad.txt; then \
	  echo "check-flow-bad: the bad case failed as it must"; \
	else \
	  echo "check-flow-bad: the bad case did not fail on its unlisted slack (exit $$status)"; exit 1; \
	fi
