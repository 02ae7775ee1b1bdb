ci-7: landing check of release 1.2 from a clean clone
====================================================

A clean clone of commit a88411a ran ``make ci`` with an empty HOME in
45 minutes 59 seconds and passed, sharing the machine with the whole
sign-off signoff-7. It rebuilt release 1.0 through its final DEF and showed
its checksum, rebuilt the ECO of release 1.1 and showed the checksum of its
final DEF (3f024fa1...), built the fix of release 1.2 and ran every check of
ci-eco2 on it.

.. code-block:: text

   eco2-release: build/eco/final.def is the released layout of release 1.1 (SHA-256 3f024fa12d787b46c69b08ca00db9b81eee127996e1943a18d8f37dc2dbc4f9f)
   check_fix: 0 violations in the window 162103 12837 212028 53000
   eco2-fix-check: the fixed netlist equals the reference at every point
   eco2-fix-check-bad: the netlist without the fix differs, as it must
   check_fix: 5 violations in the window 162103 12837 212028 53000   (the copy with a short)
   eco2-check-fix-bad: the copy with a short was refused
   [eqcheck] Verdict: EQUIVALENT (exit 0)
   check-spares-bad: every faulty copy failed as it must

The bench step passed lock, design, bench (18 items), mutants and coverage
on the bench of release 1.2. The faults of the sign-off are not part of
``make ci``; ``make fault-entries-check`` and ``make fault-entries-bad``
are, and passed.
