ci-4: landing check with release 1.1
====================================

A clean clone of commit b517966 ran ``.ci/run`` (``make ci``) with an empty
HOME in 42 minutes 36 seconds and passed, sharing the machine with the
whole sign-off of signoff-4 and the bench faults. It is the first CI run
that holds release 1.1: the bench of 1.1 with its mutants and coverage, the
model tests of 1.0 and 1.1, release 1.0 rebuilt through its final DEF with
the checksum of signoff-3 (1517d251...), the ECO of 1.1 on it and the
equivalence proof of its final netlist against the changed RTL (EQUIVALENT),
the early constraint check on both layouts, and the own checks of the ECO
layout with their bad cases.

The run before it, on the commit of the previous stop, failed after 40
minutes: the equivalence target passed TXLS_DESIGN for the changed design
to an inner make, which then saw the synthesis stamp of release 1.0 change,
rebuilt the released layout from the changed RTL and failed the checksum of
release 1.0. Commit 43d4276 lets the inner make take the ECO's final DEF as
made.

Longest steps: bench 418 s, early check of the patched DEF 295 s, the
equivalence reference netlist 212 s, the netlist difference 202 s, early
check of the placed DEF 197 s, the ECO timing rounds 148 s, the equivalence
proof 143 s.
