ci-10: landing check with the flow of release 2.0
=================================================

A clean clone of commit c512b58 ran ``.ci/run`` (``make ci``) with an empty
HOME and passed in 54 minutes 36 seconds, beside the fault runs of
signoff-8 and signoff-9. It is the first landing check with the flow of
release 2.0: after the rebuild of releases 1.0, 1.1 and 1.2 to their
checksums (1517d251..., 3f024fa1... and 648d2280...), it built 2.0 through
detailed routing and its final report, ran the sign-off's early check on
its placement (SIGNOFF PARTIAL, all five checks passing), the floorplan
check on the placed DEF, the flow check on the final DEF and the
equivalence proof of its netlist against the RTL::

   check_flow route: PASS
   Verdict: EQUIVALENT (exit 0)

The final DEF of release 2.0 had SHA-256 27da1419..., that of signoff-9.
The longest steps were the bench with mutants and coverage (363 s), the
early check of 1.2 (219 s) and the reference netlist of 1.1 (205 s). The
commits after c512b58 change only documents, run records and one comment in flow/r2_handoff.mk.
