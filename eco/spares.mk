SPARES_DEF ?= build/eco/final.def
SPARES_WORK ?= build/spares
# a fix's used spare cells take the connections that the fix gives them
SPARES_FIX ?=
CHECK_SPARES = python3 tests/check_spares.py $(if $(SPARES_FIX),--fix $(SPARES_FIX))

.PHONY: check-spares check-spares-bad

check-spares:
	@if [ ! -f "$(SPARES_DEF)" ]; then echo "check-spares: no DEF at $(SPARES_DEF)"; exit 2; fi
	$(CHECK_SPARES) --def $(SPARES_DEF)

# Each faulty copy must fail for its own fault (a dot stands for a space in the
# expected line), and the copy without spare cells must be refused as unreadable.
SPARES_FAULTS = cluster_removed:FAIL.logic.cell.at input_open:spare.input.open \
  input_logic:not.a.tie.net.of.cluster output_connected:spare.output.connected.to \
  flops_removed:no.spare.flop.of.the share_low:outside.1.to.2%

check-spares-bad:
	@if [ ! -f "$(SPARES_DEF)" ]; then echo "check-spares-bad: no DEF at $(SPARES_DEF)"; exit 2; fi
	@mkdir -p $(SPARES_WORK)
	python3 tests/cases/spare_faults.py $(SPARES_DEF) $(SPARES_WORK)
	@failed=0; \
	for fault in $(SPARES_FAULTS); do \
	  case=$${fault%%:*}; says=$${fault#*:}; status=0; \
	  $(CHECK_SPARES) --def $(SPARES_WORK)/$$case.def > $(SPARES_WORK)/$$case.out || status=$$?; \
	  grep FAIL $(SPARES_WORK)/$$case.out | head -3; \
	  if [ $$status -ne 1 ] || ! grep -q "$$says" $(SPARES_WORK)/$$case.out; then \
	    echo "check-spares-bad: $$case did not fail as it must (exit $$status)"; failed=1; fi; \
	done; \
	status=0; $(CHECK_SPARES) --def $(SPARES_WORK)/no_spares.def > $(SPARES_WORK)/no_spares.out || status=$$?; \
	cat $(SPARES_WORK)/no_spares.out; \
	if [ $$status -ne 2 ]; then echo "check-spares-bad: a DEF without spare cells was not refused (exit $$status)"; failed=1; fi; \
	if [ -n "$(SPARES_FIX)" ]; then \
	  sed 's/ ( spare_1_nor_4 A )//' $(SPARES_DEF) > $(SPARES_WORK)/used_open.def; \
	  status=0; $(CHECK_SPARES) --def $(SPARES_WORK)/used_open.def > $(SPARES_WORK)/used_open.out || status=$$?; \
	  grep FAIL $(SPARES_WORK)/used_open.out | head -3; \
	  if [ $$status -ne 1 ] || ! grep -q "spare_1_nor_4 A: used spare on nothing" $(SPARES_WORK)/used_open.out; then \
	    echo "check-spares-bad: a used spare cut off from its net passed (exit $$status)"; failed=1; fi; \
	fi; \
	if [ $$failed -ne 0 ]; then exit 1; fi
	@rm -f $(SPARES_WORK)/*.def
	@echo "check-spares-bad: every faulty copy failed as it must"
