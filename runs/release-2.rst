release-2: release 1.1
======================

On the layout of signoff-5 (the clean clone of commit 74699f1, build
unchanged, runs/signoff.csv as that run recorded it),
``signoff run signoff/txls_eco.toml --release --out build/signoff/release-1.1``
ran with an empty HOME in 30 minutes (1,798 s) and passed, with the release
bars applied, the lock compared, an empty pending list and the recorded
figures compared with the ``txls-eco`` rows of runs/signoff.csv.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  slack        60 of 60 items passed
   PASS  frozen       6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS txls-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: setup_slack_ns=0.028818 hold_slack_ns=0.013726 power_mw=306.89 synth_cells=70547 die_area_um2=48358

Every other check passed as in signoff-5. Release 1.1 is the layout of
commit 74699f1, and the commit that adds this record records the run. The
commits after 74699f1 add documents, run records and runs/signoff.csv only.
The hand-off set of release 1.1 is built by ``make handoff`` with the ECO's
settings into build/eco/handoff/, which signoff-5 ran and checked
(check-views and its seven faulty copies).
