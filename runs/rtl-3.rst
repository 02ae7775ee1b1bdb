rtl-3: macro clock gates of release 2.0
=======================================

Reason: review findings P4, P5 and P8 of release 2.0 (Design review, Release
2.0 plan). Every RAM clock pin toggled in every cycle, although the staging
RAMs are read in about 10 of 16 lane_clk cycles. Each of the 36 macro clock
pins now passes a clock gate that is opened only for an access, and each gate
has an enable register of its own that loads the next cycle's access
(specification, Macro clock gates). The RTL keeps the function of release 1.2.

====================== ===========================================================
file                   change
====================== ===========================================================
sram_2c_64x64.sv       read and write clock gates with their enable registers,
                       and an assertion on each gated clock
sram_sp_256x256.sv     one clock gate with its enable register, and the assertion
staging_fifo.sv        the FIFO write (write_accept) is a register loaded one
                       cycle ahead, the next free count is an output
replay_control.sv      ram_ce_next from the next values of the registers behind
                       ram_ce, and the next FIFO write request as outputs
replay_buffer.sv,      the next values carried to the wrappers
fec_encoder.sv,
lane_read_control.sv,
lane_striper.sv,
txls.sv
====================== ===========================================================

The read enable and the replay RAM enable equal re and ce in every cycle. The
FIFO write differs from that of release 1.2 only at edges where a clear is
asserted, and never in an entry that the lane side reads before it is
written again (specification, Staging FIFO).

Verification
------------

``signoff run signoff/txls_r2.toml --only lock,design,bench,mutants,coverage
--out build/signoff/bench-r2`` on commit fa44002 took 7 min 53 s on a shared
machine and ended in SIGNOFF PARTIAL with every check that it ran passing::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        18 of 18 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 91 s
   PASS  mutants      2 of 2 items passed, 471 s
           note: survivor 101 (control): rtl/config_sender.sv:39: u_apb_regs.u_clear_sender.rst inverted ...
           note: survivor 109 (control): rtl/flit_assembler.sv:125: bit 0 of a constant inverted in 'if (rst) begin' ...
   figures: bench_flits_per_kcycle=498 bench_cycles=6748

============================ =================================== ===================================
figure                       release 1.2 (rtl-2)                 release 2.0 (this run)
============================ =================================== ===================================
coverage, lines              99.3% (581 of 585)                  99.3% (583 of 587)
coverage, branches           99.1% (227 of 229)                  99.1% (226 of 228)
mutants, all                 30 of 30                            30 of 30
mutants, control             18 of 20                            18 of 20
x16 throughput               498 FLITs per 1000 flit_clk cycles  498 FLITs per 1000 flit_clk cycles
============================ =================================== ===================================

The two control survivors are those of releases 1.1 and 1.2. Four drawn
mutants lie in the new logic and were caught: an inverted read clock enable
register (by ``+test=flit_reset``), '!new_owed_next' stuck at 0 in
read_first_next (``+test=resets``), and two in write_accept_next and the
next drop state (``+test=flit_reset``). Commit c54746d changes only the
condition under which the assertions are off. The same five checks ran again
on it (build/signoff/bench-r2-final, 5 min 31 s) with the same verdict and
the same figures. The later commits change comments only.

``make test-model`` ran 73 tests and passed, and ``make fold-check`` passed
with the nine files above listed as changed. ``make fold-check-bad`` still
fails its changed copy.

The four-state reset run (``tests/four_state.sh``) first failed on the RTL:
at power-up scan_en and the resets are unknown, an unknown gated clock counts
as an edge, and all 36 assertions fired at 3.1 and 5.0 ns. The assertions
are now off until the test enable and the reset are a known 0. The run then
passed on the RTL and on the synthesized netlist, and ``make four-state-bad``
still fails its copy.

Faults
------

Three faults of release 2.0 widen one enable each, and each fails on the
wrapper's assertion although no output changed. The times below are from a
bench built by hand on commit fa44002, before the whole faults run:

======================== =========================== ==============================================
fault                    run                         first error
======================== =========================== ==============================================
staging_read_gate_wide   ``+test=workload``          206 ns, staging ram read clock edge without a
                                                     read (g_ram[0])
staging_write_gate_wide  ``+test=lane_reset +seed=6`` 343 ns, staging ram write clock edge without a
                                                     write (g_ram[0])
replay_gate_wide         ``+test=workload``          1078 ns, replay ram clock edge without an
                                                     access (g_ram[0])
======================== =========================== ==============================================

The widened write enable passes the workload run, because the drop state that
it ignores follows only a clear. clear_ends_replay of release 1.2 no longer
applies without fuzz, since replay_control.sv was rewritten around its line,
and tests/faults/r2 holds a copy with the same change on the new context. It
fails ``+test=clear,writeback +seed=11`` with its expected error. The other
36 patches apply to the root's sources unchanged.

``signoff run signoff/txls_r2.toml --only faults -j 3 --out
build/signoff/faults-r2`` ran all 40 entries on commit c54746d in 27 min 19 s
of wall time (67 min of CPU) beside other runs on the machine::

   PASS  faults       40 of 40 items passed, 1638 s

The first error of each fault's named run, read from its log, contains the
patch's ``# expect:`` line in all 40, the three widened enables included.
That comparison was made by hand and is no part of the sign-off.

Synthesis
---------

``make synth TXLS_BUILD=build/r2 TXLS_SOURCE=. TXLS_DESIGN=design.json``
kept every enable register as a cell of its own. The synthesis script
already keeps registers that equal others, so no attribute is needed.
build/r2/synth/registers.tsv lists each as kept:

.. code-block:: text

   u_fifo.g_ram[0].u_ram.read_clock_enable   kept  u_fifo.g_ram[0].u_ram.read_clock_enable$_SDFF_PP0_  QN  inverted
   u_fifo.g_ram[0].u_ram.write_clock_enable  kept  u_fifo.g_ram[0].u_ram.write_clock_enable$_SDFF_PP0_ QN  inverted
   ...
   u_fifo.write_accept                       kept  u_fifo.write_accept$_SDFF_PP0_                      QN  inverted
   u_replay.g_ram[3].u_ram.clock_enable      kept  u_replay.g_ram[3].u_ram.clock_enable$_SDFF_PP0_     QN  inverted

=================================== ==================== ====================
figure (same script, SS)            release 1.2 RTL      release 2.0 RTL
=================================== ==================== ====================
cells                               70,698               70,497
registers                           16,447               16,484
cell area (um2)                     25,727.5             25,734.0
clock gates (ICGx2)                 64                   100
estimated miss, flit_clk / lane_clk 4 ps / 1 ps          29 ps / 16 ps
=================================== ==================== ====================

The 37 new registers are the 36 enable registers and write_accept. The
synthesis estimate moved by 25 ps on flit_clk. Its latest path runs from
acked_seq to replay_next, which the change does not touch. The estimate also
lists a path from lane_rst_n through the test bypass of a reset synchronizer
into a replay clock enable. That path exists only in capture mode, where the
reset bounds of release 1.2 kept +3861.1 ps (margins-2). Layout has not been
run, so whether the new enable logic costs slack is open.

``signoff run signoff/txls_r2.toml --early build/r2/synth/txls.v`` passed sdc,
constrained and exceptions in all three modes (6 min 40 s), with 0
unconstrained endpoints and 0 register clock pins without a clock in shift
mode. The mode constraints are unchanged.

A timer session by hand (OpenSTA, the synthesized netlist, SS, ideal clocks)
showed a clock-gating check at the enable pin of each kind of gate in func and
capture modes, and scan_clk at every macro clock pin in shift mode. In shift
mode that timer forms no path into the macro pins behind a gate, as for every
register behind a gate since release 1.0, because a kit gate whose test
enable is held at 1 passes no rising edge in it. The sign-off times these
pins, but the flow's own repair and ``make margins`` no longer see shift-mode
paths into the RAMs. On release 1.2 margins-2 timed the staging read address
in shift mode (+9178.0 ps setup, +16.8 ps hold), and on release 2.0 it will
give no path there.

Not run
-------

Layout, and with it the sign-off's slack (the gating checks of the new gates,
shift-mode timing of the macro pins), crossings, equivalence, gatesim, power
and the scan shift simulation, all of which need a placed or routed design.
No power figure of the gates is measured here.
