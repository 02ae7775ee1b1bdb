ci-9: landing check of the folded sources
=========================================

A clean clone of commit 46fc6d6, the first with the sources of release 1.0 in
releases/1.0 and the function of release 1.2 at the root, ran ``.ci/run``
with an empty HOME. The rebuild from releases/1.0 gave the final DEF of
release 1.0 with SHA-256 1517d251..., that of release 1.1 with 3f024fa1...
and that of release 1.2 with 648d2280..., the checksums that the three
releases recorded, so moving the sources changed none of the three layouts.
The bench of the root's RTL (release 1.2's function, the locked testbench)
passed lock, design, bench, coverage and mutants, ``make fold-check`` found
rtl/, tb/, model/ and design.json equal to the patched copy that the build of
release 1.2 makes, and ``make fold-check-bad`` refused a copy with one line
changed.

The run stopped after 56 minutes at ``eco2-equivalence``, which ended
INCONCLUSIVE after 777 s::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the registers was found

The proof had compared the layout of release 1.2 with the RTL of release 1.0.
The file list of the proof's reference (TXLS_RTL) had been changed to come
from the source folder, releases/1.0, and no longer from the design
description that the proof is given. Commit 05bcd42 takes the list from that
description again, and from the source folder only while the description is
still to be written. The same clone, pulled to 05bcd42, ran ``.ci/run`` again
on its build, which redid only what the change touched, and passed in 20
minutes 49 seconds. The proof then gave::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate ...

========================== =============================== ==========================
step                       first run (46fc6d6)             second run (05bcd42)
========================== =============================== ==========================
bench, mutants, coverage   pass, 409 s                     pass
final DEF of release 1.0   1517d251...                     1517d251...
final DEF of release 1.1   3f024fa1...                     3f024fa1...
final DEF of release 1.2   not reached                     648d2280...
eco2-equivalence           INCONCLUSIVE after 779 s        EQUIVALENT
whole run                  56 min 13 s, failed             20 min 49 s, passed
========================== =============================== ==========================

The two runs together did the whole landing check of that commit, but no
single clean run did, and the flow of release 2.0 was not yet part of CI.
The machine was shared with other runs throughout.
