faults-2: the 37 bench faults on release 1.2, all caught
========================================================

``signoff run signoff/txls_eco2.toml --only faults -j 4`` ran on commit
2b21dbc, in a clone whose build held only ``make eco2-src``, with the bench
of release 1.2 (eco/bench-1.2.patch). It took 19 min 20 s of wall time and
60 min of CPU, beside other runs on the machine.

.. code-block:: text

   PASS  faults       37 of 37 items passed, 1160 s

The 37 entries are the 30 patches of release 1.1, whose clear faults now
name the combined run ``+test=clear,writeback +seed=11``, and the seven
write-back patches of release 1.2. Two patches of release 1.1 were written
again for the sources of 1.2: clear_no_pslverr, because 1.2 replaces the
line that it changed, and clear_sequence_flood_off, whose context is a bench
comment that 1.2 rewrote.

The sign-off counts a fault as caught when its named run goes from pass to
fail, and does not read the first error that the patch expects
(faults-1). The first ERROR line of each named run in the logs of this run
was compared by hand with the patch's ``# expect:`` line, and all 37 match.
That comparison is no part of the sign-off or of CI.
