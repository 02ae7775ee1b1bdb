Runs
====

Each row is one run of the flow on the full design, at the slow corner for
setup and the fast and slow corners for hold, with placement parasitics until
the design is routed. WNS is the worst of func and capture modes per clock.
The records beside this page give the cause and fix of each run that decided
something. place.png and final.png are the placed and routed layouts of
release 1.0 (signoff-3), drawn by ``make place-picture`` and ``make
route-picture`` and reduced to 800 pixels wide by ``make runs-picture``,
which also copies floorplan.png (``make floorplan-picture``), the final
layout without its wiring and with the cells coloured by unit.
floorplan-1.1.png is the same picture of the ECO layout of release 1.1, with
the spare cells in black (``make eco-picture``). signoff.csv holds the
figures of the last whole sign-off run of each configuration, written by its
``--record``: the rows named ``txls`` are those of release 1.0 (signoff-3),
the rows named ``txls-eco`` those of release 1.1, ``txls-eco2`` those of
release 1.2 and ``txls-r2`` those of release 2.0 (signoff-13, on the layout with the port fixes). floorplan-1.2.png is the picture of release 1.2, with the three
spare cells that its fix uses in red (``make eco2-picture``), and
floorplan-2.0.png that of release 2.0, with its 36 macro clock gates ringed
(``make r2-picture``). The cells
column of the release 1.1 and 1.2 rows gives the ECO's changes (the sign-off's frozen figures from
signoff-4 on), and the last column the utilization of the final layout.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - lane_clk WNS / TNS (ps)
     - flit_clk WNS / TNS (ps)
     - scan_clk WNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - placed util.
   * - `place-1 <place-1.rst>`_
     - 3830a20
     - placement
     - +61.7 / 0 (func), shift and capture not met
     - +72.1 / 0 (func), capture -146.9 / -663
     - -4444.4 (shift)
     - +2.4
     - not routed
     - not routed
     - 82,684
     - 60.8%
   * - `place-2 <place-2.rst>`_
     - c163fde
     - placement
     - +61.7 / 0
     - +72.1 / 0
     - +449.2
     - +2.4
     - not routed
     - not routed
     - 82,684
     - 60.8%
   * - `route-1 <route-1.rst>`_
     - 941d41a
     - final (routed, ECO, GDS)
     - +64.8 / 0
     - +23.7 / 0
     - +421.7
     - +15.1
     - 0 after repair
     - 0
     - not counted
     - 63.5%
   * - `ci-1 <ci-1.rst>`_
     - 7951e59
     - final, then the floorplan check failed
     - +64.8 / 0
     - +23.7 / 0
     - +421.7
     - +15.1
     - 0
     - 0
     - not counted
     - 63.5%
   * - `signoff-1 <signoff-1.rst>`_
     - 3a706cb
     - whole sign-off on the final layout
     - +49.8, worst of every clock, mode and corner
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +5.9
     - 0
     - 0
     - 70,499 synthesized
     - 63.5%
   * - `flow-2 <signoff-2.rst>`_
     - 03a2643 with afaea78
     - final (routed, ECO, GDS), flow's own extraction
     - +21.3 / 0
     - +14.9 / 0
     - +433.2
     - +15.1
     - 0
     - 0
     - 92,722 logic cells in the final layout
     - 63.3%
   * - `signoff-2 <signoff-2.rst>`_
     - 0068eb5
     - whole sign-off on the flow-2 layout, PASS
     - +28.8, worst of every clock, mode and corner
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +13.7
     - 0
     - 0
     - 70,494 synthesized
     - 63.3%
   * - `ci-2 <ci-2.rst>`_
     - 867bf80
     - landing check from a clean clone, passed
     - +21.3 / 0 (flow's own extraction)
     - +14.9 / 0
     - +433.2
     - +15.1
     - 0
     - 0
     - 70,494 synthesized
     - 63.3%
   * - `clean-1 <signoff-3.rst>`_
     - 04e952e
     - make signoff from a clean clone, PASS, lock not compared
     - +28.8, worst of every clock, mode and corner
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +13.7
     - 0
     - 0
     - 70,494 synthesized
     - 63.3%
   * - `margins <margins.rst>`_
     - 04e952e
     - slack by path class on the clean-1 layout, no new layout
     - +28.8 (scrambler to gearbox)
     - +37.3 (CRC)
     - +81.8 (shift, SS)
     - +13.7
     - 0
     - 0
     - 70,494 synthesized
     - 63.3%
   * - `signoff-3 <signoff-3.rst>`_
     - 333ff18
     - make signoff from a clean clone, whole sign-off with the outline goal, PASS
     - +28.8, worst of every clock, mode and corner
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +13.7
     - 0
     - 0
     - 70,494 synthesized
     - 63.3%
   * - `release-1 <release-1.rst>`_
     - 333ff18
     - signoff run --release on the signoff-3 layout, PASS
     - +28.8, worst of every clock, mode and corner
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +13.7
     - 0
     - 0
     - 70,494 synthesized
     - 63.3%
   * - `ci-3 <ci-3.rst>`_
     - 90036d0
     - landing check from a clean clone, passed
     - +21.3 / 0 (flow's own extraction)
     - +14.9 / 0
     - +433.2
     - +15.1
     - 0
     - 0
     - 70,494 synthesized
     - 63.3%
   * - `eco-1 <eco-1.rst>`_
     - c7d8ada
     - release 1.1 ECO, partial sign-off (clocks, rtl, equiv pass)
     - +21.3 / 0 (flow's own extraction)
     - +14.9 / 0
     - not read
     - +15.1
     - 0
     - 0
     - 57 added, 4 removed, 1,280 spares
     - 63.7%
   * - `ci-4 <ci-4.rst>`_ (run before it)
     - a3d8651
     - landing check at the previous stop, FAILED after 40 min: the equivalence target rebuilt release 1.0 from the changed RTL and its checksum check failed
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - `ci-4 <ci-4.rst>`_
     - b517966
     - landing check from a clean clone with release 1.1, passed
     - +21.3 / 0 (flow's own extraction)
     - +14.9 / 0
     - not read
     - +15.1
     - 0
     - 0
     - 57 added, 4 removed, 1,280 spares
     - 63.7%
   * - `signoff-4 <signoff-4.rst>`_
     - b517966
     - make signoff of release 1.1 from a clean clone, SIGNOFF PASS, floorplan check crashed
     - +28.8, worst of every clock, mode and corner
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +13.7
     - 0
     - 0
     - 1,339 added, 4 removed, 0 moved
     - 63.7%
   * - `signoff-5 <signoff-5.rst>`_
     - 74699f1
     - make signoff of release 1.1 from a clean clone, SIGNOFF PASS and every own check
     - +28.8, worst of every clock, mode and corner
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +13.7
     - 0
     - 0
     - 1,339 added, 4 removed, 0 moved
     - 63.7%
   * - `ci-5 <ci-5.rst>`_
     - 74699f1
     - landing check from a clean clone, passed
     - +21.3 / 0 (flow's own extraction)
     - +14.9 / 0
     - not read
     - +15.1
     - 0
     - 0
     - 57 added, 4 removed, 1,280 spares
     - 63.7%
   * - `release-2 <release-2.rst>`_
     - 74699f1
     - signoff run --release of release 1.1 on the signoff-5 layout, PASS
     - +28.8, worst of every clock, mode and corner
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +13.7
     - 0
     - 0
     - 1,339 added, 4 removed, 0 moved
     - 63.7%
   * - `ci-6 <ci-6.rst>`_
     - d83dae2
     - landing check from a clean clone, passed (38 min, alone)
     - +21.3 / 0 (flow's own extraction)
     - +14.9 / 0
     - not read
     - +15.1
     - 0
     - 0
     - 57 added, 4 removed, 1,280 spares
     - 63.7%
   * - `faults-1 <faults-1.rst>`_
     - 6917f58
     - sign-off faults of release 1.2 alone: 11 of 30 caught, the other 19 name runs that fail without a fault (14.6 min on four cores)
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
   * - `signoff-6 <signoff-6.rst>`_
     - 8639397
     - make signoff-1.0 from a clean clone, SIGNOFF PASS and every own check of release 1.0
     - +28.8, worst of every clock, mode and corner
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +13.7
     - 0
     - 0
     - 70,494 synthesized
     - 63.3%
   * - `eco-2 <eco-2.rst>`_
     - 737ebbc
     - metal-only fix of release 1.2 in the main build: 3 spare cells, 9 nets, 147 um on M2 and M3
     - +21.3 / 0 (flow's own extraction)
     - +14.9 / 0
     - +433.3 (shift)
     - +15.1
     - 0
     - 0
     - 0 added, 0 removed, 0 moved, 3 spares used
     - 63.7%
   * - `faults-2 <faults-2.rst>`_
     - 2b21dbc
     - sign-off faults of release 1.2 alone: 37 of 37 caught (19 min on four cores)
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
   * - `signoff-7 <signoff-7.rst>`_
     - a88411a
     - make signoff of release 1.2 from a clean clone, SIGNOFF PASS and every own check
     - +28.8, worst of every clock, mode and corner
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +13.7
     - 0
     - 0
     - 0 added, 0 removed, 0 resized, 0 moved, 9 nets rerouted
     - 63.7%
   * - `ci-7 <ci-7.rst>`_
     - a88411a
     - landing check of release 1.2 from a clean clone, passed (46 min, beside signoff-7)
     - +21.3 / 0 (flow's own extraction)
     - +14.9 / 0
     - not read
     - +15.1
     - 0
     - 0
     - 3 spares used
     - 63.7%
   * - `margins-2 <margins-2.rst>`_
     - a88411a
     - make margins on the signoff-7 layout of release 1.2
     - +28.8 (scrambler to gearbox)
     - +37.3 (CRC)
     - +81.2 (shift)
     - +13.7
     - 0
     - 0
     - 0 added
     - 63.7%
   * - `release-3 <release-3.rst>`_
     - a88411a
     - signoff run --release of release 1.2 on the signoff-7 layout, PASS with record
     - +28.8, worst of every clock, mode and corner
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +13.7
     - 0
     - 0
     - 0 added, 0 removed, 0 resized, 0 moved, 9 nets rerouted
     - 63.7%
   * - `ci-8 <ci-8.rst>`_
     - 3b1938d
     - landing check from a clean clone, passed (40 min, alone)
     - +21.3 / 0 (flow's own extraction)
     - +14.9 / 0
     - not read
     - +15.1
     - 0
     - 0
     - 3 spares used
     - 63.7%
   * - `ci-9 <ci-9.rst>`_
     - 46fc6d6, 05bcd42
     - landing check of the folded sources; the first run stopped at an inconclusive proof against the RTL of 1.0, the second passed on its build (56 and 21 min)
     - not read
     - not read
     - not read
     - not read
     - 0
     - 0
     - 3 spares used
     - 63.7%
   * - `rtl-2 <rtl-2.rst>`_
     - d44030b
     - bench, mutants and coverage of release 1.2 on the RTL (SIGNOFF PARTIAL, all five checks passing)
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
   * - `trial-1 <trial-1.rst>`_
     - 737ebbc
     - whole sign-off of release 1.2 with the bench of 1.1, stopped in its faults check; bench and gatesim failed, every layout check passed
     - slack check passed, no figures printed (stopped)
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - slack check passed
     - 0
     - 0
     - frozen check passed
     - not read
   * - `power-1 <power-1.rst>`_
     - f31ee4e
     - power of release 1.2 by group and type, no new layout: 306.89 mW at x16 (84.07 mW in the cells), 255.53 at x8, 246.37 at x4, 245.86 with the FLIT input stalled
     - not timed
     - not timed
     - not timed
     - not timed
     - no new layout
     - no new layout
     - no change
     - 63.7%
   * - `r2-flow-1 <r2-flow-1.rst>`_
     - d705c33
     - final (routed, ECO, GDS) of the flow of release 2.0 on the function of release 1.2, without macro clock gates
     - +69.9 / 0 (flow's own extraction)
     - +61.2 / 0
     - +439.6
     - +15.1
     - 180 tracks over the adjusted capacity, all edges with free tracks
     - 0
     - 96,768 logic cells, 1,276 spares
     - 64.0%
   * - `rtl-3 <rtl-3.rst>`_
     - fa44002
     - macro clock gates of release 2.0 on the RTL: bench, mutants and coverage passing (SIGNOFF PARTIAL), the faults of 2.0, synthesis keeping all 36 enable registers
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - 70,497 synthesized
     - no layout
   * - `port-arrivals-1 <port-arrivals-1.rst>`_
     - ffe4a60
     - clock arrival at the port registers of release 1.2, func and capture at SS and FF (lane 237.8 ps, flit 274.2 ps at SS)
     - no timing run
     - no timing run
     - no timing run
     - no timing run
     - layout of release 1.2
     - layout of release 1.2
     - layout of release 1.2
     - 63.7%
   * - `recover-1 <recover-1.rst>`_
     - 0d39bf6
     - threshold recovery tried on a copy of release 1.2 (trial 2), sign-off power 305.91 mW against 306.89 mW
     - +25.0 / 0 (sign-off slack)
     - +37.0 / 0 (the CRC path of 1.2, +37.3 there)
     - (in the lane_clk figure)
     - +13.7
     - routing unchanged
     - not run
     - 7,897 cells moved to a higher threshold
     - 63.7%
   * - `handoff-2 <handoff-2.rst>`_
     - f5c7a07
     - hand-off of the first gated layout of release 2.0 against release 1.2 (dry run): views built, check-views failed on one arc by 3.28 ps, 29,263 of 30,285 arc tables and 2,850 of 5,688 pin capacitances moved, port arrivals within 10 ps, clock pairs in both variants
     - +78.3 (hand-off views, func and capture)
     - +41.4
     - +4307.4 (shift, test enables released)
     - +1.5 (shift, released), +12.8 (func)
     - no new layout
     - not run
     - not counted
     - not read
   * - `r2-close-1 <r2-close-1.rst>`_
     - 288ad6d
     - final (routed, ECO) of release 2.0 with the macro clock gates, thresholds kept after the tree: 284.33 mW against the 276 mW goal, SLVT 6.5%, electrical and frozen checks passed
     - +33.8 (sign-off, func SS, all clocks)
     - +17.7 / 0 (flow's own extraction)
     - not read
     - +7.4 (sign-off, shift FF)
     - not read
     - 0
     - 97,394 logic cells
     - 64.7%
   * - `power-2 <power-2.rst>`_
     - a805263
     - power of release 2.0 by group and type and by window: 284.33 mW at x16, 199.49 at x8, 174.51 at x4, 123.47 with the FLIT input stalled
     - no new layout
     - no new layout
     - no new layout
     - no new layout
     - no new layout
     - no new layout
     - no change
     - 64.8%
   * - `signoff-9 <signoff-9.rst>`_
     - a805263
     - make signoff of release 2.0 from a clean clone: every check passed but the power goal (open) and the faults (disk full; 40 of 40 in a separate run); lane port-register arrival +10.5 ps against 10
     - +33.8 / 0 (sign-off, worst of every clock)
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +7.4 (shift, FF)
     - 0
     - 0
     - 97,394 logic cells, 1,276 spares
     - 64.8%
   * - `margins-3 <margins-3.rst>`_
     - a805263
     - slack by path class on release 2.0, with the macro clock gates' checks (+315.2 ps at least)
     - +80.6 (crossbar to gearbox)
     - +33.8 (CRC)
     - not read
     - +10.3 (func, FF)
     - no new layout
     - no new layout
     - no change
     - 64.8%
   * - `signoff-8 <signoff-8.rst>`_
     - 87ab0aa
     - make signoff-1.2 from a clean clone after the fold; every check passed over three runs (two stopped by the kernel for memory, faults alone 37 of 37), no single verdict
     - +28.8 (slack check passed)
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +13.7
     - 0
     - 0
     - 3 spares used
     - 63.7%
   * - `ci-10 <ci-10.rst>`_
     - c512b58
     - landing check from a clean clone with the flow of release 2.0, passed (55 min)
     - +73.2 / 0 (flow's own extraction, 2.0)
     - +17.7 / 0
     - not read
     - +15.1
     - 0
     - 0
     - 97,394 logic cells
     - 64.8%
   * - `r2-close-2 <r2-close-2.rst>`_, trial 4a
     - f09040a with the kit's hold buffers (scratch)
     - final of release 2.0: 281.22 mW, hold buffers 4.35 to 2.28 mW; electrical failed on a scan enable leaf (0.3556 ns at most 0.32)
     - not read
     - not read
     - not read
     - not read
     - not read
     - 0
     - not counted
     - not read
   * - `r2-close-2 <r2-close-2.rst>`_, trial 4d
     - scratch, 4a with the scan enable tree rebuilt and the 50 ps ECO margin
     - final: 280.94 mW, the sign-off's slack, electrical and clocks passed; lane port-register arrival +10.4 ps at FF and the shift-mode trees over 290 ps (a repair buffer on scan_clk) failed
     - +68.8 (sign-off, worst of every clock)
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +12.5 (sign-off, shift FF)
     - not read
     - 0
     - not counted
     - not read
   * - `r2-close-2 <r2-close-2.rst>`_, trial 5g
     - 4352591
     - final: 280.82 mW, every check passed, but 1,496 port buffers were hold cells and the models' clock-to-output arcs grew by up to 1.57 ns; dropped
     - +62.5 (sign-off, worst of every clock)
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +13.9 (sign-off)
     - not read
     - 0
     - 98,725 logic cells
     - not read
   * - `r2-close-2 <r2-close-2.rst>`_, trial 6a
     - f6d4e26
     - final: port buffers set before placement; the trees changed, lane arrival -14.2 ps and flit +16.8 ps against 1.2, flit tree 303.2 ps; dropped
     - not read
     - +48.4 (ECO's own extraction, func)
     - not read
     - +15.1 (ECO's own extraction)
     - not read
     - 0
     - 98,146 logic cells
     - not read
   * - `r2-close-2 <r2-close-2.rst>`_
     - a4c2ed6
     - final (routed, ECO) of release 2.0 after the fourth power attempt: the kit's hold buffers, no SLVT in the repairs after the tree, a 50 ps setup margin, the scan_clk root at its port, lane port branches one level shorter, the scan enable tree rebuilt and the port buffers back to BUFx2; 281.09 mW, port arrivals within 10 ps, SLVT 5.6%
     - +54.0 / 0 (flow's own extraction)
     - +50.9 / 0
     - not read
     - +15.1
     - not read
     - 0
     - 99,301 logic cells
     - 64.3%
   * - `power-3 <power-3.rst>`_
     - a4c2ed6
     - power of the final layout of release 2.0 by group and type and by window: 281.09 mW at x16, 198.36 at x8, 173.62 at x4, 122.56 with the FLIT input stalled
     - no new layout
     - no new layout
     - no new layout
     - no new layout
     - no new layout
     - no new layout
     - no change
     - 64.3%
   * - `signoff-10 <signoff-10.rst>`_
     - a4c2ed6
     - whole sign-off of the final layout of release 2.0 with the lock compared and --record: 29 checks passed, faults 40 of 40, the power goal open (SIGNOFF OPEN); every own check of 2.0 passed
     - +62.7 / 0 (sign-off, worst of every clock)
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +11.2 (FF)
     - 0
     - 0
     - 99,301 logic cells
     - 64.3%
   * - `ci-11 <ci-11.rst>`_
     - 23c0e2d
     - landing check from a clean clone with the final flow of release 2.0, passed (41 min); releases 1.0 to 1.2 at their checksums, 2.0 final DEF 11a57c1b...
     - +54.0 / 0 (flow's own extraction, 2.0)
     - +50.9 / 0
     - not read
     - +15.1
     - 0
     - 0
     - 99,301 logic cells
     - 64.3%
   * - `power-4 <power-4.rst>`_
     - a4c2ed6
     - the most that threshold and size recovery could give on the final layout of release 2.0, timing unseen (make power-bound on signoff-10): thresholds 4.42 mW, sizes 1.28 mW more, against the 5.09 mW that the goal lacks; the macro clock edges at their floor
     - no new layout
     - no new layout
     - no new layout
     - no new layout
     - no new layout
     - no new layout
     - no change
     - 64.3%
   * - `signoff-11 <signoff-11.rst>`_
     - 8411245
     - make signoff from a clean clone (73 min): releases 1.0 to 2.0 rebuilt to their checksums, the whole sign-off of 2.0 with --record gave the verdict and figures of signoff-10 (SIGNOFF OPEN, only the power goal open), and every own check passed
     - +62.7 / 0 (sign-off, worst of every clock)
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +11.2 (FF)
     - 0
     - 0
     - 99,301 logic cells
     - 64.3%
   * - `ci-12 <ci-12.rst>`_
     - 908a81d
     - landing check from a clean clone, passed (40 min); releases 1.0 to 1.2 at their checksums, 2.0 final DEF 11a57c1b...
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - 99,301 logic cells
     - 64.3%
   * - `r2-fix-1 <r2-fix-1.rst>`_, first layout
     - 4f02f1d
     - final (routed, ECO) of release 2.0 with the port fixes, flow of a4c2ed6; make signoff gave SIGNOFF OPEN (280.52 mW, faults 41 of 41) but check-clocks failed (flit tree in shift 297.2 ps against 290 ps)
     - +57.8 / 0 (sign-off, worst of every clock)
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +0.6 (FF)
     - 90 tracks on 79 edges, all with free tracks
     - 0
     - 70,673 synthesized
     - 64.5%
   * - `r2-fix-1 <r2-fix-1.rst>`_, trial b
     - uncommitted
     - final of release 2.0 with the flit shift gate moved to the scan_clk root in the ECO, dropped: flit tree in shift 277.4 ps but apb 299.8 ps and lane 289.3 ps through the root's larger load
     - +64.4 / +46.3 (flow's own extraction, lane / flit)
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +8.7 (flow)
     - not read
     - 0
     - not read
     - 64.5%
   * - `r2-fix-1 <r2-fix-1.rst>`_, trial c
     - uncommitted
     - as trial b with the buffers above the lane gate and apb mux widened to BUFx12f in the ECO, dropped: 6 crossings at -17.9 ps of shift hold after routing, the repair having timed the changed clock nets with their old wires
     - +64.3 / +48.9 (flow's own extraction, lane / flit)
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - -17.9 (flow, shift)
     - not read
     - 0
     - not read
     - 64.5%
   * - `r2-fix-1 <r2-fix-1.rst>`_, trial d
     - uncommitted
     - the same edits after the tree, ECO in the order shift, capture, func, dropped: shift trees 268.2, 258.0, 235.6 ps, but the flow's shift hold ended at -0.8 ps on flit_tlp_data[839], which r2-check-flow refuses (sign-off slack check +57.9 ps setup, +4.2 ps hold)
     - +54.0 / +50.1 (flow's own extraction, lane / flit)
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - -0.8 (flow, shift)
     - not read
     - 0
     - not read
     - 64.4%
   * - `r2-fix-1 <r2-fix-1.rst>`_, trial e
     - uncommitted
     - as trial d with the ECO in the order capture, func, shift, dropped: hold buffers on flit_dlp_data[15] took the func setup into taken_seq to +21.9 ps, under the 40 ps of the recovery rules
     - +54.0 / +21.9 (flow's own extraction, lane / flit)
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +15.1 (flow)
     - not read
     - 0
     - not read
     - 64.5%
   * - `r2-fix-1 <r2-fix-1.rst>`_, trial f
     - uncommitted
     - as trial d with the ECO in the order capture, shift, func, dropped: lane port registers 11.0 ps earlier than release 1.2's at SS, over the 10 ps bound (sign-off slack check +56.4 ps setup, +9.8 ps hold)
     - +54.0 / +50.3 (flow's own extraction, lane / flit)
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +7.3 (flow, shift)
     - not read
     - 0
     - not read
     - 64.4%
   * - `r2-fix-1 <r2-fix-1.rst>`_
     - d5ae917
     - final (routed, ECO) of release 2.0 with the port fixes: scan_clk branches to the controllers shortened after the tree, ECO in the order capture, shift, func, lane port leaves at BUFx24; shift trees 263.6, 256.3 and 235.8 ps, lane port registers -6.9 ps at SS
     - +57.6 / 0 (sign-off slack check, worst of every clock)
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +7.8 (FF)
     - 55 tracks on 54 edges, all with free tracks
     - 0
     - 70,653 synthesized, 100,323 logic cells
     - 64.4%
   * - `signoff-13 <signoff-13.rst>`_
     - 439d008
     - whole sign-off of the final layout of release 2.0 with the port fixes, with the lock compared and --record, and every own check of 2.0 (make signoff in the working build): 29 checks passed, faults 41 of 41, the power goal open at 280.73 mW (SIGNOFF OPEN)
     - +57.6 / 0 (sign-off, worst of every clock)
     - (in the lane_clk figure)
     - (in the lane_clk figure)
     - +7.8 (FF)
     - 0
     - 0
     - 100,323 logic cells
     - 64.4%
   * - `margins-4 <margins-4.rst>`_
     - 439d008
     - slack by path class on the final layout of release 2.0 with the port fixes (make margins with the parasitics of signoff-13): FEC +57.6 ps, dword packer +58.8 ps, CRC +61.1 ps, every class above the 4% of the recovery rules; macro clock gate enables at least +299.5 ps
     - no new layout
     - no new layout
     - no new layout
     - no new layout
     - no new layout
     - no new layout
     - no change
     - 64.4%
   * - `ci-13 <ci-13.rst>`_
     - 439d008
     - landing check from a clean clone, passed (41 min); releases 1.0 to 1.2 at their checksums, 2.0 final DEF 858ebf40..., the layout of signoff-13
     - not read
     - not read
     - not read
     - not read
     - not read
     - 0 (check-flow)
     - 100,323 logic cells
     - 64.4%
   * - `power-5 <power-5.rst>`_
     - 439d008
     - power of the final layout of release 2.0 with the port fixes by window: 280.73 mW at x16 (signoff-13), 198.58 at x8, 173.91 at x4, 123.03 with the FLIT input stalled
     - no new layout
     - no new layout
     - no new layout
     - no new layout
     - no new layout
     - no new layout
     - no change
     - 64.4%
   * - `ci-14 <ci-14.rst>`_
     - 0a97c12
     - landing check from a clean clone after the merged reset task of the controller simulation, passed (42 min); releases 1.0 to 1.2 at their checksums, 2.0 final DEF 858ebf40...
     - not read
     - not read
     - not read
     - not read
     - not read
     - 0 (check-flow)
     - 100,323 logic cells
     - 64.4%
