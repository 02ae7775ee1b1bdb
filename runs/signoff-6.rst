signoff-6: release 1.0 signed off again on main, PASS
=====================================================

A fresh clone of commit 8639397, with an empty build folder and an empty
HOME, ran ``make signoff-1.0`` in 49 minutes 54 s on the night of release 1.2,
sharing the machine with the first runs of the fix. It rebuilt release 1.0
from synthesis to its GDS from the committed rtl/ and flow, ran the whole
sign-off of signoff/txls.toml with the lock compared and then every own
check of TXLS_OWN_CHECKS_1_0 on that layout. make ended with exit 0. This is
the first run of the target since release 1.0 (review finding W3).

.. code-block:: text

   PASS  bench        17 of 17 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  slack        60 of 60 items passed, 365 s
   PASS  lvs          7 of 7 items passed, 538 s
   PASS  gatesim      22 of 22 items passed, 1035 s
   PASS  ir           2 of 2 items passed, 1291 s
   PASS  drc          3 of 3 items passed, 1339 s
   PASS  routing      6 of 6 items passed, 1374 s
   PASS  mutants      2 of 2 items passed, 1439 s
   PASS  rtl          7 of 7 items passed, 1911 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_flits_per_kcycle=498 synth_cells=70494 die_area_um2=48358 power_mw=306.82 setup_slack_ns=0.028819 hold_slack_ns=0.013729
   SIGNOFF PASS txls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the figures with the ``txls`` rows of
runs/signoff.csv, which signoff-3 wrote for release 1.0, and all 17 lie
within its bounds. The own checks passed: floorplan and scan, flow, clock
trees, threshold mix, latency (at most 6 stages), scan flush (32 chains, 597
shift cycles), four-state on RTL and netlist, and the hand-off views with
their seven faulty copies refused. The excerpt above shows 11 of the 29
checks of the verdict, all of which passed.
