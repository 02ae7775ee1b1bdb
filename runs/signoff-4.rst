signoff-4: release 1.1, first whole sign-off from a clean clone
===============================================================

A fresh clone of commit b517966, with an empty build folder and an empty
HOME, ran ``make signoff SIGNOFF_FLAGS=--record`` in 58 minutes, sharing the
machine with a CI run and the bench faults. It rebuilt release 1.0 from
synthesis to its final DEF (SHA-256 equal to that of signoff-3), built the
ECO of release 1.1 on it, and ran the whole sign-off of
signoff/txls_eco.toml:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  size         2 of 2 items passed
         note: the design has 70403 of the 164000 cells planned
   PASS  crossings    23 of 23 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
         note: placement: frozen.except allows 4 changes
   PASS  slack        60 of 60 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       27 of 27 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS txls-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on the same layout except one: the floorplan check
crashed (KeyError on an instance named 177612) on the ECO's final DEF. It
had only ever read placed DEFs, and took the points of routed wires for
connections. Fixed at commit fd62180, which reads a net's connections only.
On the fixed check, the ECO layout showed 44 spare flops off the scan
chains. They are now allowed only while unused (SI on their cluster's tie,
QN unloaded), and ``make check-floorplan-spares-bad`` shows both faulty
copies failing. So ``make signoff`` ended with an error here, and the
sign-off of release 1.1 was run again as signoff-5.

Figures of this run (report.json, equal to signoff-5's where that run is
quoted): setup +28.8 ps and hold +13.7 ps, as in release 1.0, since the
worst paths are released ones; cells_added 1,339, cells_removed 4,
cells_moved 0, cells_resized 0, nets_rerouted 919; 70,403 logic cells
counted by the size check against 70,547 synthesized; IR drop 2.64%; power
306.9 mW; die 48,358 um2.
