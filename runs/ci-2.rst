ci-2: landing check from a clean checkout after sign-off
========================================================

A clean clone of commit 867bf80 ran ``.ci/run`` (``make ci``) with an empty
HOME in 13 minutes 9 seconds and passed. The bench with mutants and coverage
(28 of 30 and 18 of 20 caught, coverage passed), the model tests, the
controller simulation and its bad case, the flow through routing, the ECO
stage and the final database, the equivalence proof of the final netlist
(EQUIVALENT) and the early constraint check all passed, as did every own
check and its bad case: floorplan, flow, four-state, latency, threshold mix,
clock trees, scan flush and bump feed points.

The lock check reads N/A there, because the clone has no locked limits
beside it to compare with.

The clean build's final netlist and its per-mode timing report were
byte-identical to those of the build that was signed off in
runs/signoff-2.rst, and check-bumps found the same feed points, so the
signed-off layout is the one that the committed flow rebuilds.
