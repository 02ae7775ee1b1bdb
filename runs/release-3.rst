release-3: release 1.2, the release bars, PASS
==============================================

On the layout and build of signoff-7 (clean clone of a88411a, whose
runs/signoff.csv then held the txls-eco2 rows that signoff-7 recorded),
``signoff run signoff/txls_eco2.toml --release`` ran in 39 min 54 s with an
empty HOME, beside ``make margins`` (margins-2). With --release nothing may
be open, and the pending list is empty. The record check compared the 17
main figures with those rows, and the faults check ran all 37 faults again.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 59 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  structure    6 of 6 items passed, 87 s
   PASS  design       14 of 14 items passed, 149 s
   PASS  bench        18 of 18 items passed, 210 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  macros       11 of 11 items passed, 336 s
   PASS  crossings    23 of 23 items passed, 407 s
   PASS  parasitics   3 of 3 items passed, 419 s
   PASS  electrical   19 of 19 items passed, 422 s
   PASS  frozen       26 of 26 items passed, 437 s
   PASS  slack        60 of 60 items passed, 440 s
   PASS  corners      14 of 14 items passed, 440 s
   PASS  lvs          7 of 7 items passed, 630 s
   PASS  power        5 of 5 items passed, 839 s
   PASS  routing      6 of 6 items passed, 909 s
   PASS  gatesim      24 of 24 items passed, 941 s
   PASS  drc          3 of 3 items passed, 1070 s
   PASS  ir           2 of 2 items passed, 1103 s
   PASS  mutants      2 of 2 items passed, 1125 s
   PASS  rtl          7 of 7 items passed, 1750 s
   PASS  clocks       27 of 27 items passed, 1835 s
   PASS  exceptions   3 of 3 items passed, 1836 s
   PASS  constrained  26 of 26 items passed, 1836 s
   PASS  sdc          32 of 32 items passed, 1837 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       37 of 37 items passed, 535 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txls-eco2: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.2 is therefore the layout that commit a88411a builds, with the
final DEF of SHA-256 648d2280... The later commits change the README, the
documents, the run records, runs/signoff.csv and one refactor of
eco/spare_fix.py, after which ``make eco2-final`` rebuilt the same patched,
fixed and final DEFs.
