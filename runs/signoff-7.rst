signoff-7: release 1.2, whole sign-off from a clean clone, PASS
===============================================================

A fresh clone of commit a88411a, with an empty build folder and an empty
HOME, ran ``make signoff SIGNOFF_FLAGS=--record`` in 71 minutes, sharing the
machine with a CI run (ci-7). It rebuilt release 1.0 and the ECO of release
1.1 from committed files, and both final DEFs had the released checksums
(1517d251... and 3f024fa1...). It then applied the fix of release 1.2,
merged the GDS, ran the whole sign-off of signoff/txls_eco2.toml with the
lock compared, and every own check of TXLS_OWN_CHECKS on the fixed layout.
make ended with exit 0. The fixed final DEF has SHA-256 648d2280..., equal in
this build, in the CI build of ci-7 and in the build of the main checkout.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  bench        18 of 18 items passed, 165 s
   PASS  design       14 of 14 items passed, 166 s
   PASS  macros       11 of 11 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  coverage     3 of 3 items passed, 290 s
   PASS  crossings    23 of 23 items passed, 290 s
   PASS  frozen       26 of 26 items passed, 393 s
   PASS  parasitics   3 of 3 items passed, 424 s
   PASS  electrical   19 of 19 items passed, 429 s
   PASS  slack        60 of 60 items passed, 442 s
   PASS  corners      14 of 14 items passed, 444 s
   PASS  lvs          7 of 7 items passed, 644 s
   PASS  gatesim      24 of 24 items passed, 708 s
   PASS  routing      6 of 6 items passed, 852 s
   PASS  power        5 of 5 items passed, 916 s
   PASS  drc          3 of 3 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1213 s
   PASS  ir           2 of 2 items passed, 1237 s
   PASS  rtl          7 of 7 items passed, 1694 s
   PASS  exceptions   3 of 3 items passed, 2127 s
   PASS  clocks       27 of 27 items passed, 2128 s
   PASS  constrained  26 of 26 items passed, 2128 s
   PASS  sdc          32 of 32 items passed, 2130 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       37 of 37 items passed, 548 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txls-eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check compared the final DEF with that of release 1.1 on every
layer, with the fix's nine nets under except::

   pass base_layers: 0 changes
   pass clock_tree: 0 changes
   note: layer/M1: frozen.except allows 8 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

Setup slack is +28.8 ps (lane 10's scrambler to gearbox, func at SS) and
hold slack +13.7 ps, the figures of release 1.1. IR drop is 2.64% on VDD and
2.53% on VSS with 306.9 mW, port skew at most 8.6 ps (flit_clk) and 5.6 ps
(lane_clk), clock slew 27.5 ps. The record check was not applicable because
the configuration had no rows yet; --record wrote the ``txls-eco2`` rows of
runs/signoff.csv, which the release run compares.

The own checks passed: both release checksums and their faulty copies, the
fix's netlist proof and its copy without the fix, the rule check refusing a
copy with a short, floorplan and scan (44 unused spare flops off the
chains), flow, clock trees (insertion at most 322.2 ps, 49.0 ps in the
controller, skew 29.2 ps), threshold mix, latency (at most 6 stages), scan
flush (32 chains, 600 shift cycles), four-state on RTL and netlist, spare
cells (the three used spares on the nets that the fix gives them) with their
faulty copies, and the hand-off views of build/eco2/handoff/ (7,259 of 7,292
SS arcs within 2 ps, 33 pessimistic by up to 23.2 ps) with their seven
faulty copies.
