faults-1: the bench faults as sign-off faults of release 1.2
============================================================

The 30 fault patches of tests/faults became ``[[fault]]`` entries of the
sign-off configuration of release 1.2 (signoff/txls_eco2.faults.toml,
written by ``make fault-entries``), and the runner ``make bench-faults`` was
removed. With the entries of commit 6917f58 and a build holding only
``make eco2-src``, ``signoff run signoff/txls_eco2.toml --only faults -j 4``
ran on four cores of a shared machine (load average 15 to 25) in 14 minutes
35 seconds, with 45 minutes of processor time. Eleven faults were caught and 19 were not, because
their named runs fail on release 1.2 without any fault::

   FAIL  faults       11 of 30 items passed, 874 s
         pass tlp_skid_no_spare: caught by bench:run/test=test_mode,seed=10: BENCH FAIL, after: 480.139 ns ERROR the TLP input took 3 beats without a DLP transfer
         fail clear_any_write: bench:run/test=clear,seed=11 fails without the fault too, so it can catch nothing: list txls-eco2:faults:clear_any_write as pending until it passes
         fail seq_error_no_reset: no item of bench:run/test=config,seed=8 went from pass to fail (fail run/test=resets,seed=5,verilator+rand+reset+2: BENCH FAIL, after: 995.156 ns ERROR STATUS.SEQ_ERROR is 1, expected 0)

Planting
--------

The sign-off plants every fault in its own copy of the project under
/var/tmp. The build folder, which is a link, is copied as a folder, and the
build step and the runs start at the root of the copy. A ``patch`` entry is
applied there with ``patch -p1 --batch --forward``, which would change the
sources of release 1.0 in rtl/ and tb/. The patches are written against the
sources of release 1.2 under build/eco2/src, so each entry plants its patch
with its build step instead (``patch -s -p1 --fuzz=0 -d build/eco2/src``).
A patch that does not apply fails that step and the fault with it.

``fails`` must name the bench item in full (``bench:run/test=test_mode,seed=10``).
With the run's name alone (``bench:test=test_mode,seed=10``) nothing matched
and a fault that broke the run was reported as not caught. The sign-off runs
the clean bench once and the whole bench (all twelve runs) for every fault,
even when ``fails`` names one item, and it shares the ``-j`` cores among them.
One fault alone took 95 seconds with the clean bench beside it.

With a build over 3 GB, the copies leave out built files of over 1 MB. A file
that one fault lists under ``needs`` is copied for every fault (seen with a
3.3 GB file in a trial build). The bench faults read only the patched sources
and design.json of build/eco2, which are small, so no entry has ``needs``.
The copying time of the full flow build was not measured.

Results
-------

The 19 faults that were not caught on release 1.2 were run with the same
entries against release 1.1 (build/eco/src and its design, in a trial
configuration that was not committed). All 18 whose patch applies there were
caught, in 9 minutes 29 seconds. clear_no_pslverr now applies only to the
write check of release 1.2 and was not run against 1.1.

========================= ============ =========== ===========
fault                     run          release 1.2 release 1.1
========================= ============ =========== ===========
active_width_no_reset     config 8     not caught  caught
apb_pready_async          test_mode 10 caught      not run
apb_pready_late           test_mode 10 caught      not run
apb_pready_shift_reset    test_mode 10 caught      not run
clear_any_write           clear 11     not caught  caught
clear_bit10_ignored       clear 11     not caught  caught
clear_busy_drops          clear 11     not caught  caught
clear_ends_replay         clear 11     not caught  caught
clear_error_write_clears  clear 11     not caught  caught
clear_held_until_resend   clear 11     not caught  caught
clear_launch_late         clear 11     not caught  caught
clear_launch_late_two     clear 11     not caught  caught
clear_no_pslverr          clear 11     not caught  not run
clear_pending_no_reset    clear 11     not caught  caught
clear_receiver_apb_reset  clear 11     not caught  caught
clear_receiver_lane_reset clear 11     not caught  caught
clear_sender_no_reset     clear 11     not caught  caught
clear_seq_error_no_reset  clear 11     not caught  caught
clear_sequence_flood_off  clear 11     not caught  caught
clear_status_copy         clear 11     not caught  caught
clear_waiting_replaced    clear 11     not caught  caught
config_sync_one_stage     test_mode 10 caught      not run
dlp_ready_late            test_mode 10 caught      not run
dlp_ready_shift_reset     test_mode 10 caught      not run
seq_error_no_reset        config 8     not caught  caught
session_skp_interval      test_mode 10 caught      not run
shift_gate_in_reset       test_mode 10 caught      not run
tlp_ready_late            test_mode 10 caught      not run
tlp_ready_shift_reset     test_mode 10 caught      not run
tlp_skid_no_spare         test_mode 10 caught      not run
========================= ============ =========== ===========

The config and clear runs fail on release 1.2 without a fault because the
bench of release 1.1 expects apb_pslverr for STATUS writes of 1 (config run)
and 00000601 (clear run), which the write rule of 1.2 accepts::

   17650.817 ns ERROR write of 1 to 0c: apb_pslverr 0
   4209.710 ns ERROR STATUS write of 00000601 completed with apb_pslverr 0

These 19 faults can be caught only once the bench of release 1.2 passes
those runs. The expected first error of clear_no_pslverr is still the line
of the bench of release 1.1 and has to follow that bench.

Checks of the entries
---------------------

A trial configuration with three entries showed the sign-off's verdicts on
release 1.2 (2 minutes 54 seconds). tlp_skid_no_spare was caught. A patch
that only adds a comment line to the bench, and tlp_skid_no_spare with
``fails`` naming the workload run, were both reported as not caught::

   fail no_change: no item of bench:run/test=test_mode,seed=10 went from pass to fail
   fail wrong_run: no item of bench:run/test=workload went from pass to fail (fail run/test=test_mode,seed=10: BENCH FAIL, ...)

The sign-off does not read the error line that a patch expects. An entry
with ``fails`` and a wrong ``says`` passed validation and was reported as
caught, so ``says`` has no effect beside ``fails`` and the entries do not
carry it. A fault counts as caught when its named run fails on any check. For
this record the first error of the named run was read from each fault's log:
it was the expected line for all 11 faults caught on release 1.2 and all 18
caught on release 1.1.

``make fault-entries-check`` passed on the committed list, and
``make fault-entries-bad`` failed as it must on a patch without its entry
and on a patch whose first line does not say ``deliberate test bug``.

Not run: the whole sign-off of release 1.2, the faults on a build that holds
the flow, and the new fault patches of release 1.2 that are not yet in
tests/faults.
