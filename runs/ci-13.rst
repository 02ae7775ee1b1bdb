ci-13: landing check of the port fixes and the new layout of release 2.0
=========================================================================

``.ci/run`` ran from a clean clone of commit 439d008 with an empty HOME and
only FLOW_HOME set, from 06:36 to 07:18 UTC, beside the last own checks of
signoff-13 and the runs of margins-4 and the power windows. It passed (exit
0) in 41 min 28 s against the limit of 180 minutes. The commits after
439d008 change only the window configurations of the power runs, documents
and run records.

- The bench with mutants and coverage passed (5 checks of ``signoff run
  --only lock,design,bench,mutants,coverage``), and so did fold-check with
  the eleven RTL and three testbench files of release 2.0 named.
- ``make occ-sim`` passed, and occ-sim-bad caught each of its four bad
  controllers with the error of its own fault, the controller of releases
  1.0 to 1.2 among them.
- The fault entries of 1.2 (37) and 2.0 (41) matched their patches.
- Releases 1.0, 1.1 and 1.2 were rebuilt to their final DEF checksums
  (1517d251..., 3f024fa1..., 648d2280...), each bad case refused.
- The flow of release 2.0 built the final DEF with SHA-256 858ebf40..., the
  layout of signoff-13. r2-early, r2-check-floorplan and r2-check-flow passed
  and the equivalence of its netlist with the RTL ended EQUIVALENT.
