signoff-8: sign-off of release 1.2 from a clean clone, after the fold
=====================================================================

Release 2.0 asks for ``make signoff-1.2`` to run once from a clean checkout,
now that the sources of release 1.0 stand in releases/1.0 and release 1.2 is
rebuilt from them. A clean clone of commit 87ab0aa ran ``make signoff-1.2``
with an empty HOME. It rebuilt releases 1.0, 1.1 and 1.2 from committed
files, each final DEF with its recorded SHA-256, applied the fix of 1.2 and
built its GDS and views.

The machine ran out of memory twice while the sign-off command ran beside
other runs, and the kernel stopped it each time (exit 137, ``Out of memory:
Killed process ... (python3) ... anon-rss:11319312kB``). The first stop came
after the equiv check. The project's checks that follow the command in the
target all ran and passed: the checksums of 1.0 and 1.1 and their bad
cases, eco2-fix-check (all 20,540 points proved equal) and its bad case,
eco2-check-fix-bad, check-floorplan with its spare bad cases, check-flow,
check-clocks, check-vt, check-latency, the scan flush of all 32 chains, the
four-state run, check-spares with its bad cases, check-views and
check-views-bad. The sign-off command was then run alone in the same clone
(``signoff run signoff/txls_eco2.toml``), and was stopped the second time
after its goals check, before faults and record. Every check that it had
reached passed:

.. code-block:: text

   PASS  frozen       26 of 26 items passed, 284 s
   PASS  slack        60 of 60 items passed, 242 s
   PASS  power        5 of 5 items passed, 560 s
   PASS  ir           2 of 2 items passed, 783 s
   PASS  drc          3 of 3 items passed, 804 s
   PASS  lvs          7 of 7 items passed, 405 s
   PASS  mutants      2 of 2 items passed, 881 s
   PASS  clocks       27 of 27 items passed, 1402 s
   PASS  goals        2 of 2 items passed, 0 s

The faults were then run alone. The first such run lost two faults when
the machine's disk filled (a bench build and a report that could not be
written). With the disk cleared, ``signoff run signoff/txls_eco2.toml
--only faults -j 3 --out build/signoff/faults-1.2b`` caught all 37 in 32
minutes::

   PASS  faults       37 of 37 items passed, 1929 s

Together the runs passed every check of the configuration of release 1.2
and every own check, but no single run gave the verdict, and record was not
run, so runs/signoff.csv keeps the rows of signoff-7.
The figures of the stopped runs were not compared with signoff-7, since
neither wrote its report.
