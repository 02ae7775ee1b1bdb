# hand-off views of release 2.0 in build/r2/handoff, checked and timed as those of release 1.2
R2_HANDOFF = $(R2_BUILD)/handoff
R2_HANDOFF_VARS = TXLS_HANDOFF=$(R2_HANDOFF) TXLS_HANDOFF_SPEF=$(R2_BUILD)/extract/txls.spef
R2_HANDOFF_CLOCKS_JOBS ?= 2
R2_HANDOFF_CLOCKS_VARS = HANDOFF_CLOCKS_THREADS=2 -j$(R2_HANDOFF_CLOCKS_JOBS)

.PHONY: r2-handoff r2-check-views r2-handoff-clocks

r2-handoff:
	$(R2_MAKE) $(R2_HANDOFF_VARS) handoff

# the faulty copies are tried even when the views fail
r2-check-views: r2-handoff
	@status=0; \
	$(R2_MAKE) $(R2_HANDOFF_VARS) check-views || status=1; \
	$(R2_MAKE) $(R2_HANDOFF_VARS) check-views-bad || status=1; \
	exit $$status

# both ways of timing the scan-enabled clock gates in shift mode
r2-handoff-clocks: r2-handoff
	$(R2_MAKE) $(R2_HANDOFF_VARS) $(R2_HANDOFF_CLOCKS_VARS) handoff-clocks HANDOFF_CLOCKS_WORK=$(R2_BUILD)/handoff_clocks
	$(R2_MAKE) $(R2_HANDOFF_VARS) $(R2_HANDOFF_CLOCKS_VARS) handoff-clocks HANDOFF_CLOCKS_WORK=$(R2_BUILD)/handoff_clocks_released \
	  HANDOFF_CLOCKS_TEST_ENABLES=released
