signoff-3: clean-checkout sign-off at the final limits
======================================================

The locked limits gained the outline goal (die_area_um2 at most 48,500 um2,
commit 465b86c). A fresh clone of commit 333ff18, with build/ linked to an
empty cache folder, ran ``make signoff SIGNOFF_FLAGS=--record`` with an empty
HOME: synthesis to GDS, the whole ``signoff run signoff/txls.toml --record``
and every own check, in 43 minutes 29 seconds. The sign-off passed with the
lock compared and both goals met, and every own check passed on the same
layout. The recorded figures equal those of runs/signoff.csv byte for byte,
and the final DEF has the same SHA-256 (1517d251...) as the builds of
signoff-2 and clean-1, so the committed flow rebuilds the signed-off layout.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
         lines: 99.291 % (at least 90), 560 of 564 covered; not
         rtl/clock_controller.sv:77, 78, 97, 98
   PASS  crossings    20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
         slew/func/SS: 0 pins over; worst scan_en_buffer_693/A 0.3164 ns (at most 0.32)
   PASS  slack        60 of 60 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 2.6363 % (at most 3), 16.6 mV at clkbuf_leaf_71__018486_
         drop/VSS: 2.5341 % (at most 3), 16 mV at u_fifo.g_ram[15].u_ram.u_macro
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
         all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
         control: 90 % (at least 70), 18 of 20 caught
   PASS  rtl          7 of 7 items passed
   PASS  clocks       27 of 27 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          32 of 32 items passed
   PASS  goals        2 of 2 items passed
         bench_flits_per_kcycle: 498 (at least 495)
         die_area_um2: 48358 (at most 48500)
   SIGNOFF PASS txls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first clean clone of commit 04e952e (clean-1), made outside the project's
folder, had passed the same way before it, with the same figures,
but its lock check read N/A because no locked limits stood beside the clone.
signoff-3 was cloned beside them, so that the lock was compared.

Figures
-------

======= ====== =========== ==========
mode    corner setup (ps)  hold (ps)
======= ====== =========== ==========
func    SS     +28.8       +37.3
func    TT     +184.0      +23.8
func    FF     +224.1      +13.7
shift   SS     +81.8       +37.3
shift   TT     +243.9      +23.8
shift   FF     +332.9      +13.7
capture SS     +28.8       +37.3
capture TT     +184.0      +23.8
capture FF     +224.1      +13.7
======= ====== =========== ==========

The TT and FF setup figures given in runs/signoff-2.rst (+199.6 and
+289.9 ps) differ from these on the same layout, and their source was not
found. The figures above are read from this run's report.json.

=========================== =====================================
figure                      value
=========================== =====================================
die, core                   376.926 x 128.296 um, 372.87 x 123.93 um
die area                    48,358 um2 (goal at most 48,500)
synthesized cells           70,494 (16,436 registers)
placed logic cells          92,722
power at SS, workload       306.8 mW (macros 222.8 mW)
port skew, clock slew       at most 10.9 ps, 27.5 ps
router and deck violations  0, 0
=========================== =====================================

Own checks on the same layout
-----------------------------

Every own check of ``make signoff`` passed: floorplan (56.2% starting
utilization, 372.87 x 123.93 um core), flow, clock trees (insertion at most
321.5 ps, at most 49.0 ps in a controller, skew at most 28.6 ps at SS and FF
in every mode), SLVT 6.9% of logic cells, lane latency at most 6 stages,
the scan flush of all 32 chains (120 to 533 flops), the four-state run on RTL
and netlist, and the new hand-off check (``check-views``) with its seven
faulty copies, each rejected for its own fault.

Weak spots
----------

The sign-off's slew limit on scan_en's buffer tree is met by 3.6 ps
(scan_en_buffer_693/A, 316.4 of 320 ps at SS). The rtl check is not a full
proof: 105 of 53,377 compare points in u_crc rest on 20,000 random cycles.
The four uncovered lines are the clock controller's exits from its waits on
a change of test_mode, which the top-level bench cannot reach and the
controller simulation now covers (tests/occ_tb.sv, counted with the
simulator's line coverage). Paths through the RAMs rest on typical-only
views. The margin of each path class is in runs/margins.rst.
