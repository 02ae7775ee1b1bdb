ci-12: landing check of this record's commits
=============================================

``.ci/run`` ran from a clean clone of commit 908a81d (the flow of a4c2ed6;
the commits after 8411245 add the power scripts of runs/power-4.rst, the run
records and a comment in flow/r2/scan_enable.tcl) with an empty HOME, beside
no other run. It passed (exit 0) in 39 min 42 s against the limit of 180
minutes.

- Releases 1.0, 1.1 and 1.2 were rebuilt to their final DEF checksums
  (1517d251..., 3f024fa1..., 648d2280...), each bad case refused.
- The flow of release 2.0 built the final DEF with SHA-256 11a57c1b..., the
  layout of signoff-10 and signoff-11.
- The equivalence of release 2.0's RTL and netlist ended EQUIVALENT, and the
  bench, fold check, model tests, controller runs and fault entries passed.

The power scripts are not part of CI; they ran on the folders of signoff-10
and signoff-11 (runs/power-4.rst).
