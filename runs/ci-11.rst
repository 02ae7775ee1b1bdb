ci-11: landing check with the final flow of release 2.0
=======================================================

``.ci/run`` ran from a clean clone of commit 23c0e2d (the flow of a4c2ed6;
the later commits change documents only) with an empty HOME, on the machine
alone but for its own jobs. It passed (exit 0) in 40 min 56 s against the
limit of 180 minutes.

- Releases 1.0, 1.1 and 1.2 were rebuilt from releases/1.0 to their final
  DEF checksums (eco-release 1517d251..., eco2-release and eco2-final-check),
  each bad case refused; so the shared flow/eco.tcl, which release 2.0's
  settings now branch in, still builds them byte for byte.
- The flow of release 2.0 built the final DEF with SHA-256 11a57c1b..., the
  same as the layout of signoff-10 and the clean ``make r2-final`` of 04c528a.
- r2-early, r2-check-floorplan, r2-check-flow and r2-equivalence passed, with
  the bench, fold check, model tests, controller runs, fault entries and the
  checks of the fix of 1.2.
