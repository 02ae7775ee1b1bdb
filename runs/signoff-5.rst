signoff-5: release 1.1, whole sign-off from a clean clone, PASS
===============================================================

A fresh clone of commit 74699f1, with an empty build folder and an empty
HOME, ran ``make signoff SIGNOFF_FLAGS=--record`` in 55 minutes (3,300 s),
sharing the machine with a CI run (ci-5). It rebuilt release 1.0 from
synthesis to its final DEF, whose SHA-256 equals that of signoff-3
(1517d251...), built the ECO of release 1.1 on it, merged the GDS, ran the
whole sign-off of signoff/txls_eco.toml with the lock compared, and then
every own check of TXLS_OWN_CHECKS on the ECO layout. make ended with exit
0.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
           note: the design has 70403 of the 164000 cells planned
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0
   PASS  macros       11 of 11 items passed
   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 4 changes
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        60 of 60 items passed
           note: paths that touch fakeram7_256x256, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  crossings    23 of 23 items passed
   PASS  corners      14 of 14 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: compared only with scan_en = 0
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       27 of 27 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          32 of 32 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS txls-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks on the same layout, each passed (excerpts):

.. code-block:: text

   eco-release: build/txls/final.def is the released layout of release 1.0 (SHA-256 1517d251...)
   eco-release-bad: the changed DEF was refused
   eco-netpatch-check: eco/txls-1.1.netpatch is the build's patch
   ok    every scan register on a chain; 44 spare flops off the chains, SI on their cluster's tie and QN unloaded
   floorplan and scan targets met
   check-floorplan-spares-bad: both faulty copies failed as they must
   check_flow route: PASS
   check_clocks: PASS   (insertion at most 322.2 ps, 49.0 ps in the controller, skew at most 29.2 ps)
   SLVT 6389 of 94057 logic cells, 6.8% against at most 28%
   check_latency: PASS, at most 6 stages from the read edge to lane_tx_data
   PASS scan_shift: 32 chains of 128 to 536 flops, 600 shift cycles, every bit returned
   four-state rtl: PASS, four-state netlist: PASS
   worst distance from a logic cell to a spare cell of a complete cluster 40.5 um, 0 cells beyond 50 um
   check_spares: PASS, check-spares-bad: every faulty copy failed as it must
   check_views: PASS, check-views-bad: every faulty copy failed for its own fault

The figures of report.json equal those of signoff-4 apart from the
simulator's run time: setup +28.8 ps (func and capture, SS), hold +13.7 ps
(FF), port skew at most 12.7 ps, clock slew 27.5 ps, IR drop 2.64% (VDD) and
2.53% (VSS), power 306.9 mW at SS, die 48,358 um2, lines 99.3% and branches
99.1%, mutants 30 of 30 and control 18 of 20, cells_added 1,339,
cells_removed 4, cells_moved 0, cells_resized 0, nets_rerouted 919,
utilization 63.7%. ``--record`` wrote the ``txls-eco`` rows of
runs/signoff.csv, which this commit holds. The layout picture is
floorplan-1.1.png.
