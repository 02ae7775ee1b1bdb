# The faults break release 1.1: a copy of the patched sources that the ECO builds.
FAULTS_WORK = build/faults
FAULTS_SOURCES = $(ECO_SRC)
FAULTS = $(basename $(notdir $(wildcard tests/faults/*.patch)))
FAULTS_RTL = $(if $(wildcard $(FAULTS_SOURCES)/design.json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FAULTS_SOURCES)/design.json))
FAULTS_BENCH = tb/txls_tb_pkg.sv tb/txls_lane_checker.sv tb/txls_link_agent.sv tb/txls_tb.sv \
  sim/kit_cells.sv sim/fakeram7_256x256.sv sim/fakeregfile_64x64.sv

.PHONY: bench-faults $(addprefix bench-fault-,$(FAULTS))

# Every patch breaks a copy of the RTL or of the bench. The one run that holds the check named in the patch
# must fail, and with the line that the patch expects, so that no other check takes the catch.
bench-faults: $(addprefix bench-fault-,$(FAULTS))
	@if [ -z "$(FAULTS)" ]; then echo "bench-faults: FAIL, no patches in tests/faults"; exit 1; fi
	@echo "bench-faults: all $(words $(FAULTS)) faults were caught by their checks"

$(addprefix bench-fault-,$(FAULTS)): bench-fault-%: tests/faults/%.patch $(ECO_DESIGN)
	@rm -rf $(FAULTS_WORK)/$*
	@mkdir -p $(FAULTS_WORK)/$*
	@cp -r $(FAULTS_SOURCES)/rtl $(FAULTS_SOURCES)/tb $(FAULTS_SOURCES)/sim $(FAULTS_WORK)/$*/
	@patch -s -p1 --fuzz=0 -d $(FAULTS_WORK)/$* --no-backup-if-mismatch -r - < $< || { echo "$*: FAIL, the patch no longer applies"; exit 1; }
	@run=$$(sed -n 's/^# run: //p' $<); expect=$$(sed -n 's/^# expect: //p' $<); \
	if [ -z "$$run" ] || [ -z "$$expect" ]; then echo "$*: FAIL, the patch names no run or no expected line"; exit 1; fi; \
	cd $(FAULTS_WORK)/$* && \
	verilator -j 4 -Wno-fatal --binary --timing --top-module txls_tb -Mdir obj $(FAULTS_BENCH) $(FAULTS_RTL) > build.log 2>&1 \
	  || { tail -20 build.log; echo "$*: FAIL, the broken copy does not build"; exit 1; }; \
	status=0; timeout 300 obj/Vtxls_tb $$run +period_ns=0.625 > run.log 2>&1 || status=$$?; \
	grep -m 1 "ERROR" run.log; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, the run timed out"; exit 1; fi; \
	if [ $$status -gt 1 ]; then echo "$*: FAIL, the run crashed (exit $$status)"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q "BENCH FAIL" run.log; then echo "$*: FAIL, the run $$run did not fail on a check"; exit 1; fi; \
	if ! grep "ERROR" run.log | head -1 | grep -qF "$$expect"; then echo "$*: FAIL, the first error is not \"$$expect\""; exit 1; fi; \
	echo "$*: caught by $$run"
