ci-14: landing check after the last test change
===============================================

``.ci/run`` ran from a clean clone of commit 0a97c12 with an empty HOME and
only FLOW_HOME set, from 07:34 to 08:16 UTC, beside no other run. It passed
(exit 0) in 42 min 7 s against the limit of 180 minutes. Against ci-13
(439d008) the commits add the merged reset task of tests/occ_tb.sv, the
window configurations of the power runs, documents and run records; the
commit after 0a97c12 changes only the README.

- The bench with mutants and coverage, fold-check, the model tests and the
  fault entries (37 of 1.2, 41 of 2.0) passed.
- ``make occ-sim`` passed, and occ-sim-bad caught each of its four bad
  controllers with the error of its own fault.
- Releases 1.0, 1.1 and 1.2 were rebuilt to their final DEF checksums
  (1517d251..., 3f024fa1..., 648d2280...), each bad case refused.
- The flow of release 2.0 built the final DEF with SHA-256 858ebf40..., the
  layout of signoff-13, r2-check-flow passed, and both equivalence proofs
  ended EQUIVALENT.
