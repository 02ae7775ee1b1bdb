# The bench faults are the sign-off's own [[fault]] entries, written from the
# patches in tests/faults into a file that signoff/txls_eco2.toml includes for
# release 1.2 and one that signoff/txls_r2.toml includes for release 2.0, which
# takes the patches in tests/faults/r2 over those of the same name. Run make
# fault-entries after adding or changing a patch.
FAULT_ENTRIES = signoff/txls_eco2.faults.toml
FAULT_ENTRIES_R2 = signoff/txls_r2.faults.toml
FAULT_PATCHES_R2 = tests/faults/r2
FAULT_ENTRIES_WORK = build/fault-entries

.PHONY: fault-entries fault-entries-check fault-entries-bad eco2-faults r2-faults

fault-entries:
	python3 tests/fault_entries.py $(FAULT_ENTRIES) --write
	python3 tests/fault_entries.py $(FAULT_ENTRIES_R2) --refreshed $(FAULT_PATCHES_R2) --write

fault-entries-check:
	python3 tests/fault_entries.py $(FAULT_ENTRIES)
	python3 tests/fault_entries.py $(FAULT_ENTRIES_R2) --refreshed $(FAULT_PATCHES_R2)

# A new patch without its entry must fail the comparison, a patch whose first
# line does not say 'deliberate test bug' must be refused, and so must a patch
# of release 2.0 that does not apply to the project's sources.
fault-entries-bad:
	@rm -rf $(FAULT_ENTRIES_WORK)
	@mkdir -p $(FAULT_ENTRIES_WORK)/faults
	@cp tests/faults/*.patch $(FAULT_ENTRIES_WORK)/faults/
	@python3 tests/fault_entries.py $(FAULT_ENTRIES_WORK)/entries.toml --faults $(FAULT_ENTRIES_WORK)/faults --write
	@cp tests/faults/tlp_skid_no_spare.patch $(FAULT_ENTRIES_WORK)/faults/tlp_skid_no_spare_again.patch
	@status=0; python3 tests/fault_entries.py $(FAULT_ENTRIES_WORK)/entries.toml --faults $(FAULT_ENTRIES_WORK)/faults \
	  > $(FAULT_ENTRIES_WORK)/unlisted.out || status=$$?; tail -1 $(FAULT_ENTRIES_WORK)/unlisted.out; \
	if [ $$status -ne 1 ] || ! grep -q '^+name = "tlp_skid_no_spare_again"' $(FAULT_ENTRIES_WORK)/unlisted.out; then \
	  echo "fault-entries-bad: a patch without its entry passed (exit $$status)"; exit 1; fi
	@sed -i '1s/.*/# deliberate fault for the check that the TLP input holds four beats/' \
	  $(FAULT_ENTRIES_WORK)/faults/tlp_skid_no_spare_again.patch
	@status=0; python3 tests/fault_entries.py $(FAULT_ENTRIES_WORK)/entries.toml --faults $(FAULT_ENTRIES_WORK)/faults --write \
	  > $(FAULT_ENTRIES_WORK)/unmarked.out || status=$$?; tail -1 $(FAULT_ENTRIES_WORK)/unmarked.out; \
	if [ $$status -ne 1 ] || ! grep -q "tlp_skid_no_spare_again.patch: the first line does not say" $(FAULT_ENTRIES_WORK)/unmarked.out; then \
	  echo "fault-entries-bad: a patch without 'deliberate test bug' was taken (exit $$status)"; exit 1; fi
	@mkdir -p $(FAULT_ENTRIES_WORK)/r2
	@cp $(FAULT_PATCHES_R2)/*.patch $(FAULT_ENTRIES_WORK)/r2/
	@sed -i 's/^-\( *\.re_next *\)(read_enable_next)/-\1(read_enable)/' $(FAULT_ENTRIES_WORK)/r2/staging_read_gate_wide.patch
	@status=0; python3 tests/fault_entries.py $(FAULT_ENTRIES_WORK)/entries_r2.toml --faults tests/faults \
	  --refreshed $(FAULT_ENTRIES_WORK)/r2 --write > $(FAULT_ENTRIES_WORK)/stale.out || status=$$?; tail -1 $(FAULT_ENTRIES_WORK)/stale.out; \
	if [ $$status -ne 1 ] || ! grep -q "staging_read_gate_wide.patch: it does not apply" $(FAULT_ENTRIES_WORK)/stale.out; then \
	  echo "fault-entries-bad: a patch that does not apply was taken (exit $$status)"; exit 1; fi
	@echo "fault-entries-bad: all three cases failed as they must"

# the faults alone; each one builds the bench and runs all its runs
eco2-faults: $(ECO2_DESIGN) fault-entries-check
	$(SIGNOFF) run signoff/txls_eco2.toml --only faults --out build/signoff/faults

r2-faults: fault-entries-check
	$(SIGNOFF) run signoff/txls_r2.toml --only faults --out build/signoff/faults-r2
