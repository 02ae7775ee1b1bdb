signoff-10: whole sign-off of the final layout of release 2.0
=============================================================

``signoff run signoff/txls_r2.toml --record`` ran on the build of the
closure trials (the scratch clone of runs/r2-close-2.rst, at commit
a4c2ed6, final DEF SHA-256 11a57c1b3fb93b15b4f65746a9463fddbd05b40759f92c73192d64ef06f296f4),
with the lock compared and with the final DEF of release 1.2 as the start
of the frozen check, copied from a clean clone of 4352591 in which ``make
signoff`` had rebuilt releases 1.0 to 1.2 and passed ``make
eco2-final-check`` (SHA-256 648d2280...) before it was stopped for the port
buffers of trial 5g. It took 43 min 54 s, beside the hand-off, power and
project checks of the same build. ``make signoff`` was not run to its end on
any commit of this attempt: a clean clone of f6d4e26 was stopped too, when
that layout was dropped.

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, bench (18 of 18),
         coverage, equiv, macros, frozen (10 of 10), crossings, parasitics,
         electrical (19 of 19), slack (60 of 60), corners, lvs, power, gatesim,
         routing, ir, drc, mutants, rtl, exceptions, clocks (27 of 27),
         constrained, sdc, faults (40 of 40)
   N/A   rebuilt, antenna (no rules in the kit), levels, record
   OPEN  goals        2 of 3 items passed
           fail power_mw: 281.09 (at most 276) [open: ...]
   figures: bench_flits_per_kcycle=498 synth_cells=70477 die_area_um2=48358
            power_mw=281.09 period_ns=0.625 setup_slack_ns=0.062662
            hold_slack_ns=0.011153 ...
   SIGNOFF OPEN txls-r2 (not signed off): 29 passed; open: goals

Figures (report.json): setup +62.7 ps and hold +11.2 ps over all modes and
corners, clock skew 37.1 ps, port skew 18.8 ps, clock slew 31.6 ps, static
drop 2.36% (14.9 mV), mutants 30 of 30 and 18 of 20 in control, 281.09 mW.
The open row's text in the sign-off's report is that of the committed
tb/pending of a4c2ed6 (284.33 mW after three attempts); tb/pending now gives
the figure of this run.

The project's own checks of 2.0 on the same build, each with its bad case
failing as it must: check-floorplan, check-flow, check-clocks (insertion at
most 318.1 ps, tree at most 281.2 ps, skew at most 35.7 ps), check-vt (5.6%),
check-latency (at most 6 stages), the scan flush of all 32 chains, the
four-state runs on the RTL and the netlist, check-spares, check-bumps,
r2-check-views (7,254 of 7,292 arcs within 2 ps), r2-handoff-clocks in both
test-enable variants, r2-port-arrivals (lane -8.2 and -1.4 ps, flit +3.4 and
+5.8 ps at SS and FF against release 1.2) and ``make margins`` (CRC +65.2 ps,
FEC +63.3 ps, the least setup slack +62.7 ps; the macro clock gates' enables
at least +304.1 ps). ``make compare-views`` was run as ``compare-views-doc``
against the views of release 1.2 from the clean rebuild, which wrote the
table of doc/integration.rst anew.

``make r2-final`` in a clean clone of 04c528a (the same flow files), run with
an empty HOME, built the same final DEF, SHA-256 11a57c1b..., in about 7
minutes.

Not run: ``signoff run --release``, which refuses the open row, and the
release checks of 1.0 to 1.2 (eco-release, eco2-release and their bad cases)
in this clone; CI runs them on every landing.
