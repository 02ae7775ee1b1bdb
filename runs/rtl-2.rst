rtl-2: RTL change of release 1.2
================================

Reason: the change request of release 1.2. Bring-up firmware clears
STATUS.SEQ_ERROR and STATUS.ACKNAK_ERROR by reading STATUS and writing the
value back. That value carries ACTIVE_WIDTH in bits 4:0 (16 at x16) and
REPLAY_ACTIVE in bit 8 during a replay, and release 1.1 answers any STATUS
write with a bit set outside 10:9 with apb_pslverr = 1 and clears nothing.
A STATUS write now ignores bits 4:0 and 8 and fails only with a bit of 7:5
or 31:11 set (Interface, Clearing the error bits and Read-modify-write).

The change is the patch eco/rtl-1.2.patch, applied after the patches of
release 1.1 to a copy of rtl/ by ``make eco2-src``. rtl/ stays the RTL of
release 1.0, and the patches of release 1.1 stay as they are.

=================== ==========================================================
file                change
=================== ==========================================================
rtl/apb_regs.sv     the zero test that gives both apb_pslverr and the load of
                    the pending clear mask covers bits 7:5 and 31:11 (mask
                    0xFFFFF8E0) instead of every bit but 10:9
=================== ==========================================================

No register is added, so the scan chains and the clear handshake are those
of release 1.1. The review case of the change is E1 (Design review, Release
1.2: STATUS write-back).

Verification
------------

The reference model takes the same write rule and eight new unit tests
(eco/model-1.2.patch). ``make eco2-test-model`` ran 73 tests and passed.
The bench change (eco/bench-1.2.patch) adds the write-back steps and runs
them after the clear steps of release 1.1 in one run,
``+test=clear,writeback +seed=11``, because the bench takes at most twelve
runs. The clear steps that expected apb_pslverr for a write with bit 8 or
bits 4:0 set now expect a clear instead. The write-back steps are described
in tb/README.rst of the patched copy.

The outcomes of release 1.2 below were seen at the ports in that run. Those
of release 1.1 follow from its write rule (any bit set outside 10:9 fails),
which its clear run checks bit by bit.

====================================== =========================== ===========================
STATUS write (both errors set)         release 1.1                 release 1.2
====================================== =========================== ===========================
0x00000610, write-back at x16          apb_pslverr 1, no clear     apb_pslverr 0, both cleared
0x00000601, write-back at x1           apb_pslverr 1, no clear     apb_pslverr 0, both cleared
0x00000704, write-back in a replay     apb_pslverr 1, no clear     apb_pslverr 0, both cleared
0x00000600                             apb_pslverr 0, both cleared apb_pslverr 0, both cleared
0x00000630 (bit 5)                     apb_pslverr 1, no clear     apb_pslverr 1, no clear
0x00000e10 (bit 11)                    apb_pslverr 1, no clear     apb_pslverr 1, no clear
0x80000610 (bit 31)                    apb_pslverr 1, no clear     apb_pslverr 1, no clear
====================================== =========================== ===========================

``signoff run signoff/txls_eco2.toml --only lock,design,bench,mutants,coverage``
on the patched copy of commit fcb948c (local build, 6 min 20 s on a shared
machine) ended in SIGNOFF PARTIAL with every check that it ran passing::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        18 of 18 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 378 s
           note: survivor 100 (control): ...rtl/config_sender.sv:39: u_apb_regs.u_clear_sender.rst inverted as the condition of 'if (rst) begin', in the logic of u_apb_regs.u_flit_sender.busy_before
           note: survivor 107 (control): ...rtl/flit_assembler.sv:125: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_assembler.out_half
   figures: bench_flits_per_kcycle=498 bench_cycles=6748

The design check counted 12 runs, the most that it allows. An earlier run of
the same checks on the bench before a fix of its messages gave the same
verdict and figures.

============================ =================================== ===================================
figure                       release 1.1 (signoff-5)             release 1.2 (this run)
============================ =================================== ===================================
coverage, lines              99.3% (581 of 585)                  99.3% (581 of 585)
coverage, branches           99.1% (227 of 229)                  99.1% (227 of 229)
mutants, all                 30 of 30                            30 of 30
mutants, control             18 of 20                            18 of 20
x16 throughput               498 FLITs per 1000 flit_clk cycles  498 FLITs per 1000 flit_clk cycles
============================ =================================== ===================================

The two control survivors are those of release 1.1 (the configuration
sender's resend hold-off and the reset value of the assembler's half-FLIT
register), for which tb/README.rst gives the reason that no port can see
them. None of the drawn mutants lies in the changed zero test. Its bits are
covered instead by the fault patches below, each caught by the write-back
run with its expected first error on the same copy (``make
bench-fault-NAME FAULTS_SOURCES=build/eco2/src``).

================================ ========================================================
fault                            first error in ``+test=clear,writeback +seed=11``
================================ ========================================================
writeback_bit8_checked           ``STATUS write of 00000700 completed with apb_pslverr 1``
writeback_width_checked          ``STATUS write of 00000601 completed with apb_pslverr 1``
writeback_bit4_checked           ``STATUS write of 00000610 completed with apb_pslverr 1``
writeback_bit5_ignored           ``STATUS write of 00000620 completed with apb_pslverr 0``
writeback_bit11_ignored          ``STATUS write of 00000e00 completed with apb_pslverr 0``
writeback_bit31_ignored          ``STATUS write of 80000600 completed with apb_pslverr 0``
writeback_error_late (bench)     ``STATUS.SEQ_ERROR reads 1 14 apb_clk cycles after a
                                 write-back of 00000610 read 4 cycles after a write-back
                                 of 00000610, with a sequence error between the two
                                 clears``
================================ ========================================================

The first run of writeback_error_late failed its own expectation. Its check
fired, but the message had blanks before "between the two clears", because
the simulator pads string literals of unequal length in a conditional
expression to one width. The message is now built from string variables,
and the fault is caught with the line above.

The 30 faults of release 1.1 were run on the patched copy of commit
fcb948c with ``FAULTS_SOURCES=build/eco2/src``, four at a time, about 5
minutes each. 28 were caught by their runs with their expected first
errors, the same lines as in a first round on the bench before the message
fix. Two no longer apply with no fuzz:

* clear_no_pslverr replaces the line of the write check that release 1.2
  changes, and its expected error (a write of 0x601 with apb_pslverr 0) is
  a legal write-back now. The same fault on the new line (every STATUS
  write accepted) was caught by ``+test=clear,writeback +seed=11`` with
  ``STATUS write of 00000620 completed with apb_pslverr 0``.
* clear_sequence_flood_off has as context the comment of the bench's STATUS
  write task, which release 1.2 rewrote. The same one-line change applied
  to the bench of release 1.2 was caught by ``+test=clear +seed=11`` with
  its expected error (``while sequence errors kept arriving``).

Both patches are kept as they are for release 1.1, so ``make bench-faults
FAULTS_SOURCES=build/eco2/src`` ends with these two failing, and ``make
bench-faults`` on the copy of release 1.1 fails on the seven patches of
release 1.2, which do not apply there.

Not run here: synthesis of the changed RTL (``make eco2-synth``), the metal
fix on the layout of release 1.1, every sign-off check but the five above,
and the gate-level runs of the bench. The bench ran on the RTL only.
