signoff-13: make signoff on the layout of release 2.0 with the port fixes
==========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working build of commit
439d008 (flow of d5ae917), from 05:57 to 07:00 UTC, after ``make r2-final``
had rebuilt the final layout from the committed files (final DEF SHA-256
858ebf40964a0ea8c10149971fdf90d4dfb98d14f516759c1bc7629350abc7a3; the same
checksum came out of two runs of the stages from the tree on). Releases 1.0
to 1.2 had been rebuilt in the same build from releases/1.0 and held to
their checksums (1517d251..., 3f024fa1..., 648d2280...). The run covered
the whole sign-off of 2.0 with the lock compared and then the project's own
checks of 2.0.

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, coverage, bench
         (18 of 18), equiv, frozen (10 of 10), crossings, macros,
         parasitics, electrical (19 of 19), corners, slack (60 of 60), lvs,
         gatesim, power, drc, routing, ir, mutants, rtl, exceptions, clocks
         (27 of 27), constrained, sdc, faults (41 of 41)
   N/A   rebuilt, antenna (no rules in the kit), levels, record
   OPEN  goals        2 of 3 items passed
           fail power_mw: 280.73 (at most 276) [open: ...]
   SIGNOFF OPEN txls-r2 (not signed off): 29 passed; open: goals

Figures (report.json): setup +57.6 ps (func and capture at SS,
u_assembler.out_data[378] to u_fec.weighted_q[2][1]) and hold +7.8 ps
(shift at FF, flit_tlp_data[23] into the TLP skid buffer; +12.2 ps in func
at FF), clock skew 37.3 ps, port skew 19.5 ps, clock slew 39.7 ps, static
drop 2.29% (14.5 mV), power 280.73 mW, mutants 100% and 90% in control,
lines 99.3% and branches 99.1%, 498 FLITs per 1000 flit_clk cycles, 70,653
synthesized cells. ``--record`` wrote the figures to runs/signoff.csv.

========================== ============ ============
figure                     signoff-10   signoff-13
========================== ============ ============
layout                     a4c2ed6      d5ae917
setup (ps)                 +62.7        +57.6
hold (ps)                  +11.2        +7.8
clock skew (ps)            37.1         37.3
port skew (ps)             18.8         19.5
clock slew (ps)            31.6         39.7
static drop                2.36%        2.29%
power (mW)                 281.09       280.73
bench faults               40 of 40     41 of 41
========================== ============ ============

``make power-breakdown`` on this run's folder splits the 280.73 mW with no
residue: macro clock pins 96.50, macro other pins and fixed figure 100.16,
clock buffers and gates 10.86, register clock pins 13.53, register data
13.20, logic buffers and inverters 24.92, logic gates 21.57. The cells draw
84.08 mW (layout of a4c2ed6: 84.32 mW).

The project's checks that ``make signoff`` runs after the sign-off all
passed, and each bad case failed as it must:

- eco-release, eco2-release and eco2-final-check, and fold-check (rtl, tb,
  model and the design description are those of release 1.2 apart from the
  changes of 2.0);
- r2-check-views: 7,265 of 7,292 port arcs within 2 ps of the timer, none
  optimistic by more than 0.60 ps; r2-handoff-clocks in both test-enable
  variants; compare-views against the views of release 1.2 with the table of
  the integration notes written again for this layout (28,793 of 30,285 arc
  tables and 2,829 of 5,688 pin capacitances moved);
- port arrivals (mean of the port registers, func and capture): lane 230.9
  ps at SS and 159.1 ps at FF, flit 275.4 and 179.2 ps, that is lane -6.9
  and +3.9 ps and flit +1.2 and +5.4 ps from release 1.2;
- check-floorplan, check-flow, check-clocks (insertion at most 314.5 ps,
  tree at most 276.2 ps in func and 263.6 ps in shift, skew at most 29.6
  ps), check-vt (SLVT 5.4%, 5,451 of 100,323 logic cells), check-latency (at
  most 6 stages), the scan flush of all 32 chains (599 shift cycles), the
  four-state runs on the RTL and the netlist, check-spares and check-bumps.

The first layout of the fixed RTL had gone through the same command two
hours earlier with the same sign-off verdict (280.52 mW), and failed
check-clocks and the table of moved arcs (runs/r2-fix-1.rst).

Not run: ``signoff run --release``, which applies the release bars, under
which the open power row fails.
