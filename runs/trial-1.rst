trial-1: a whole sign-off of release 1.2 before its bench, stopped
==================================================================

In the main checkout, at commit 737ebbc and before the bench of release 1.2
was merged, ``make signoff`` ran the sign-off of signoff/txls_eco2.toml on
the fixed layout to find layout problems early. Its bench was still that of
release 1.1, whose clear and config runs expect apb_pslverr on STATUS writes
that release 1.2 accepts.

.. code-block:: text

   FAIL  bench        16 of 18 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  frozen       26 of 26 items passed, 441 s
   PASS  slack        60 of 60 items passed, 465 s
   PASS  lvs          7 of 7 items passed, 656 s
   FAIL  gatesim      20 of 24 items passed, 866 s
   PASS  routing      6 of 6 items passed, 1098 s
   PASS  drc          3 of 3 items passed, 1149 s
   PASS  rtl          7 of 7 items passed, 1738 s

The bench and gate-level runs failed for that reason alone. Every layout
check passed, so the fix's cut, route and splice were judged sound before
the bench of 1.2 existed. The sign-off process was stopped by hand during
its faults check, whose entries still named the runs of 1.1, so faults,
mutants, coverage and record were not judged and the run gave no verdict.
The own checks that followed all passed, among them the hand-off views of
build/eco2/handoff/ with check-views. signoff-7 is the run that signs off
release 1.2.
