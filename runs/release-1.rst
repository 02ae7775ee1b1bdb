release-1: release 1.0
======================

On the layout of signoff-3 (a clean clone of commit 333ff18, build unchanged),
``signoff run signoff/txls.toml --release --out build/signoff/release`` ran
with an empty HOME in 33 minutes 34 seconds and passed, with the release bars
applied, the lock compared, an empty pending list and the recorded figures
compared with runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  coverage     3 of 3 items passed
         lines: 99.291 % (at least 90), 560 of 564 covered
         branches: 99.087 % (at least 90), 217 of 219 covered
   PASS  mutants      2 of 2 items passed
         all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
         control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  slack        60 of 60 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
         setup_slack_ns 0.028819, recorded as 0.028819 (within 0.0125)
         hold_slack_ns 0.013729, recorded as 0.013729 (within 0.0125)
         power_mw 306.82, recorded as 306.81 (within 6.14)
   SIGNOFF PASS txls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in signoff-3. The figures equal those of
signoff-3. Release 1.0 is the layout of commit 333ff18, and commit 703862f records
this run. The commits between them add documents, run records and the margin
report (make margins) only.
The hand-off set is built by ``make handoff`` into build/handoff/, which
signoff-3 ran and checked (check-views and its seven faulty copies).
