ci-3: landing check from a clean checkout before release
========================================================

A clean clone of commit 90036d0 ran ``.ci/run`` (``make ci``) with an empty
HOME in 26 minutes 34 seconds and passed, beside the release run, which
shared the cores with it (ci-2 took 13 minutes alone). The bench took
506 s. The controller simulation now also sweeps test_mode changes within
the waits, and occ-sim-bad rejects three bad controllers. The flow through
routing, the ECO stage and the final database, the equivalence proof, the
early constraint check and every own check with its bad case passed. The
final DEF has the SHA-256 of the signoff-3 layout (1517d251...).

The lock check reads N/A there, because the clone has no locked limits
beside it. The commits after 90036d0 change only the README and run records.
