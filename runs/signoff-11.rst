signoff-11: make signoff from a clean checkout of release 2.0
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
8411245 (the flow of a4c2ed6), with build/ empty, an empty HOME and only
FLOW_HOME set, from 18:44 to 19:58 UTC (73 minutes). It rebuilt releases 1.0
to 1.2 and release 2.0 from the committed files, the hand-off sets of 1.2 and
2.0, ran the whole sign-off of 2.0 with the lock compared, and then the
project's own checks of 2.0. The final DEF of 2.0 came out with SHA-256
11a57c1b3fb93b15b4f65746a9463fddbd05b40759f92c73192d64ef06f296f4, that of
signoff-10, and the final DEFs of 1.0, 1.1 and 1.2 with their recorded
checksums (1517d251..., 3f024fa1..., 648d2280...).

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, bench (18 of 18),
         equiv, coverage, crossings, macros, frozen (10 of 10), parasitics,
         electrical (19 of 19), corners, slack (60 of 60), lvs, power,
         gatesim, routing, ir, drc, mutants, rtl, constrained, clocks
         (27 of 27), exceptions, sdc, faults (40 of 40)
   N/A   rebuilt, antenna (no rules in the kit), levels, record
   OPEN  goals        2 of 3 items passed
           fail power_mw: 281.09 (at most 276) [open: 281.09 mW on the
           sign-off window against at most 276 mW after four attempts ...]
   SIGNOFF OPEN txls-r2 (not signed off): 29 passed; open: goals

Figures (report.json), equal to those of signoff-10: setup +62.7 ps and hold
+11.2 ps (shift, FF) over all modes and corners, clock skew 37.1 ps, port
skew 18.8 ps, clock slew 31.6 ps, static drop 2.36% (14.9 mV), mutants 100%
and 90% in control, 281.09 mW. ``--record`` wrote the same figures to
runs/signoff.csv, which was left unchanged. ``make power-breakdown`` on this
run's folder gave the table of runs/power-3.rst to the hundredth of a mW, and
``make power-bound`` the bound of runs/power-4.rst.

The project's checks that ``make signoff`` runs after the sign-off all
passed, and each bad case failed as it must:

- eco-release, eco2-release and eco2-final-check (the final DEFs of 1.0, 1.1
  and 1.2 at their checksums), fold-check (rtl, tb, model and the design
  description are those of release 1.2 apart from the power changes);
- r2-check-views: 7,254 of 7,292 port arcs within 2 ps of the timer, none
  optimistic by more than 0.53 ps; r2-handoff-clocks in both test-enable
  variants; compare-views against the views of release 1.2 (30,285 arc
  tables, 5,688 pin capacitances);
- port arrivals (mean of the port registers, func and capture): lane 229.6
  ps at SS and 153.8 ps at FF, flit 277.6 and 179.6 ps, the figures of
  signoff-10 (lane -8.2 and -1.4 ps, flit +3.4 and +5.8 ps from release 1.2);
- check-floorplan, check-flow, check-clocks (insertion at most 318.1 ps,
  tree at most 281.2 ps in func and 268.3 ps in shift, skew at most 35.7
  ps), check-vt (SLVT 5.6% of the logic cells), check-latency (at most 6
  stages), the scan flush of all 32 chains, the
  four-state runs on the RTL and the netlist, check-spares and check-bumps.

Not run: ``signoff run --release``, which applies the release bars, under
which the open power row fails; ``make margins``, which is not part of
``make signoff`` (its figures on this layout are those of signoff-10).
