ci-5: landing check at the signed-off commit of release 1.1
===========================================================

A clean clone of commit 74699f1 ran ``.ci/run`` (``make ci``) with an empty
HOME in 41 minutes 48 seconds and passed, sharing the machine with the whole
sign-off of signoff-5. Against ci-4 it adds the floorplan check of the ECO
layout (10 s) and its two faulty spare-flop copies (18 s). The bench took
369 s and the equivalence proof of the ECO's final netlist 153 s.
