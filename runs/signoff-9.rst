signoff-9: sign-off of release 2.0
==================================

A clean clone of commit 87ab0aa built releases 1.0, 1.1 and 1.2 from
committed files (``make eco2-final-check``, the three final DEFs with SHA-256
1517d251..., 3f024fa1... and 648d2280...). It was then pulled to commit
a805263, which changes the flow of release 2.0 and adds the pending row of
the power goal, and ran ``make signoff SIGNOFF_FLAGS=--record`` with an empty
HOME: the flow of release 2.0 from synthesis to GDS and hand-off views, the
sign-off of signoff/txls_r2.toml with the lock compared, and the project's
checks. The stages of releases 1.0 to 1.2 were kept, since none of their
inputs changed. The final DEF of 2.0 has SHA-256 27da1419..., the same as
the last build of the closure runs (runs/r2-close-1.rst). The sign-off took
31 minutes, the whole target 77 minutes, on a machine shared with other runs.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 321 s
   PASS  slack        60 of 60 items passed, 415 s
   PASS  electrical   19 of 19 items passed, 404 s
   PASS  clocks       27 of 27 items passed, 1817 s
   PASS  ir           2 of 2 items passed, 965 s
   PASS  drc          3 of 3 items passed, 996 s
   PASS  lvs          7 of 7 items passed, 550 s
   OPEN  goals        2 of 3 items passed, 0 s
   FAIL  faults       17 of 22 items passed, 453 s
           fail writeback_width_checked: ... fatal error: error writing to /tmp/cc2dzieK.s: No space left on device
           error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory'))
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL txls-r2 (not signed off): 28 passed; failed: faults; open: goals; not applicable: antenna, rebuilt, levels, record

Every check but two passed. The power goal is open at 284.33 mW against 276
mW, as the pending row lists (runs/power-2.rst, runs/r2-close-1.rst). The
faults check failed because the machine's disk filled while two fault runs
made their copies of the project side by side: four faults could not build
their bench and the check stopped. With the disk cleared, ``signoff run
signoff/txls_r2.toml --only faults -j 3 --out build/signoff/faults-r2`` in
the same clone caught all 40 faults in 32 minutes::

   PASS  faults       40 of 40 items passed, 1924 s

So no single run gave the verdict SIGNOFF OPEN that the two runs together
show, and the release check (``--release``) was not run, because it refuses
any open row.

==================================== ==================== ====================
figure                               release 1.2          release 2.0
                                     (signoff-7)          (this run)
==================================== ==================== ====================
setup, worst (SS)                    +28.8 ps             +33.8 ps (CRC path)
hold, worst                          +13.7 ps (FF)        +7.4 ps (shift, FF)
port skew, lane and flit             5.6, 8.6 ps          5.6, 12.1 ps
clock slew                           27.5 ps              33.1 ps
insertion, skew (check-clocks)       322.2, 29.2 ps       330.6, 28.6 ps
static IR drop VDD, VSS              2.64%, 2.53%         2.25%, 2.15%
power on the sign-off's window       306.89 mW            284.33 mW
DRC, LVS, routing                    pass                 pass
coverage, lines and branches         99.3%, 99.1%         99.3%, 99.1%
mutants, all and control             30/30, 18/20         30/30, 18/20
faults                               37/37                40/40 (separate run)
synthesized cells                    70,549               70,477
placed logic cells                   94,057               97,394
==================================== ==================== ====================

The frozen check compared the final DEF with that of release 1.2 and found
no change in ports, pins, pin order, outline or the layers V7, M8, V8, M9,
V9 and Pad. Its counts of cells and nets (23,107 added, 19,770 removed,
112,700 nets rerouted) are those of a full-layer revision and are not
judged.

Project checks
--------------

Every own check of ``make signoff`` passed but two, the comparison of the
timing models and the port-register arrivals:

- The starts of 1.1, 1.2 and 2.0 matched their checksums, each with its bad
  case refused; fold-check passed with the nine RTL files of 2.0 listed.
- check-floorplan on the final DEF (every scan register on a chain, 39 spare
  flops off the chains), check-flow (no unlisted slack, DRC or unrouted
  net), check-clocks (tree at most 288.4 ps in shift mode against 290),
  check-vt (6,285 SLVT of 97,394 logic cells, 6.5% against release 1.2's
  6.8%), check-latency (at most 6 stages), the scan flush of all 32 chains,
  the four-state run on the RTL and the netlist, check-spares (1.10% of the
  logic area in 12 complete clusters) and check-bumps passed, each bad case
  failing as it must.
- check-views passed on the views of 2.0: 7,259 of 7,292 port arcs within 2
  ps of the timer, none optimistic by more than 0.44 ps. The clock pairs
  passed in both test-enable variants.
- compare-views failed, because the table of moved arcs in the integration
  notes still came from the first gated layout. ``make compare-views-doc``
  wrote it again from these views, and ``make compare-views`` then passed.
- r2-port-arrivals failed: the lane port registers' mean arrival is 248.3
  ps at SS and 165.3 ps at FF, 10.5 and 10.1 ps after release 1.2's, over
  the bound of 10 ps. The flit registers moved +2.7 and +5.7 ps. The miss
  is listed in tb/pending.

Not run: ``signoff run --release``, and the power windows in this clone
(they ran on the closure build with the same final DEF, runs/power-2.rst).
