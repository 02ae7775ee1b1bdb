ci-6: landing check at the final commit of the session
======================================================

A clean clone of commit d83dae2 ran ``.ci/run`` (``make ci``) with an empty
HOME in 38 minutes 10 seconds and passed, alone on the machine. The commits
after 74699f1 change only the README, the integration notes, run records and
runs/signoff.csv, so the code that ran equals that of ci-5.
