ci-8: landing check at the final commit of the session
======================================================

A clean clone of commit 3b1938d ran ``.ci/run`` (``make ci``) with an empty
HOME in 39 minutes 51 seconds and passed, alone on the machine. Since ci-7
(a88411a) the code changed only in the refactor of eco/spare_fix.py and the
new target ``eco2-margins``; the fix's checks in this run (``eco2-fix-check``,
``eco2-check-fix-bad``, the spare checks and the equivalence proof) passed
on the rebuilt DEFs, and the final DEF of release 1.2 had SHA-256 648d2280...
again. The commit after 3b1938d adds only this record and a
line of the README.
