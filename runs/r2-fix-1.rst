r2-fix-1: flit_dlp_full at the ports and capture pulses in reset, on a new layout of release 2.0
=================================================================================================

Two faults of the released function were fixed in the RTL of release 2.0
(commit 9b7da90), and the layout of 2.0 was built again from synthesis.

flit_dlp_full was loaded from the window of formed FLITs, (X - 1 - A) mod
1024 = 128, and X advances only when half 1 of a FLIT is formed. Up to two
sequenced transfers taken into the DLP skid buffer were not counted, so
flit_dlp_full rose at least two cycles after the edge that took the 128th.
A link layer that follows flit_dlp_full then offered a 129th, which waited
at the head of the assembler for the window and held back every
unsequenced transfer behind it. The assembler now counts the sequenced
transfers taken at the ports (T) and loads flit_dlp_full with (T - 1 - A)
mod 1024 >= 128, a transfer taken at that edge included. The gate of a
sequenced FLIT keeps the formed window in a register of its own.

Each clock controller reset itself through its own synchronizer, which test
mode does not bypass, and a reset outside functional mode forced it off, so
a pattern that held lane_rst_n or flit_rst_n low through a capture request
got no pulse in that domain. The reset now acts only in functional mode.

Tests before and after the fix
------------------------------

=========================================== ====================================================== ==========
test                                        before the fix                                         fixed RTL
=========================================== ====================================================== ==========
bench ``test=fifo +seed=4``                 flit_dlp_full is 0 after the edge that took sequenced  BENCH PASS
                                            transfer 421, with 294 acknowledged
``make occ-sim`` (seeds 1 to 3, four-state) lane_rst_n low, first capture: 0 fast pulses,          PASS
                                            expected 2 (53 errors, both simulators)
=========================================== ====================================================== ==========

With the earlier checks turned off in a scratch copy, the fifo run on the old
assembler also took 129 sequenced transfers at x16 and at x8 and passed 0 of
4 unsequenced transfers within 3 us. The new fault patch
tests/faults/r2/dlp_full_formed.patch plants the old load of flit_dlp_full
and fails the fifo run with the first line above. All twelve bench runs
passed on the fixed RTL in about 2.6 s, and ``make occ-sim occ-sim-bad``
passed, with each bad controller failing on the error of its own fault.

First layout
------------

``make r2-final`` with the flow of a4c2ed6 (6 minutes on 8 threads) gave
70,673 synthesized cells (70,477 before) and a final DEF with SHA-256
5eb0f5dd8d4a.... Global routing ended with 90 tracks over on 79 gcell edges,
all with free tracks, and the router left no violation. r2-equivalence gave
EQUIVALENT, r2-check-flow and r2-check-floorplan passed.

``make signoff SIGNOFF_FLAGS=--record`` on it (03:50 to 04:47 UTC) gave
SIGNOFF OPEN with 29 checks passed and the power goal open at 280.52 mW,
faults 41 of 41, setup +57.8 ps and hold +0.6 ps. The hold figure is shift
mode at FF on flit_tlp_data[390] into the TLP skid buffer, and all 153
endpoints under 5 ps in shift at FF were such input ports. Two own checks
failed:

.. code-block:: text

   FAIL: tree 297.2 ps over 290 ps in the flit domain, mode shift, slow corner
         at u_crc.data_q[93]$_DFF_P_/CLK
   FAIL  doc/integration.rst holds another table of moves than these views give

The lane port registers' mean arrival was 227.9 ps at SS, 9.9 ps from
release 1.2's, inside its bound by 0.1 ps.

scan_clk to the controllers
---------------------------

The tree builder balances every scan_clk sink in shift mode. It put the flit
controller's shift gate behind a BUFx12f that it placed 27 um east of the
gate and 62 um north of the root buffer beside the port, since that buffer
also serves the lane and apb entries, and padded those two with BUFx4
stages. The flit entry arrived at 72.8 ps in shift against 57.3 ps for
flit_clk in func, and the lane and apb trees stood at 277.9 and 288.4 ps.

Moving the flit shift gate to the root buffer's net on the routed database
(trial b) took the flit tree to 277.4 ps, but the root's larger load put the
lane tree at 289.3 ps and the apb tree at 299.8 ps. Widening the buffers
above the lane gate and the apb mux to BUFx12f as well, still on the routed
database (trial c), left 6 crossings at -17.9 ps of hold in shift after
routing, because the repair had timed the changed clock nets with their old
wires. Both edits were therefore moved to the step after the tree
(flow/r2/scan_clk_branch.tcl, called from flow/r2/post_cts.tcl), where the
repairs and the router see them.

After that (trial d) the ECO's shift-mode hold repair, run first, lost 6 ps
to the setup repairs of capture and func mode and ended at -0.8 ps in the
flow's own timing on flit_tlp_data[839], which r2-check-flow refuses. Run
last (trial e), its hold buffers on flit_dlp_data[15] took the func setup of
the assembler's new count of sequenced transfers (taken_seq) to +21.9 ps.
The ECO of 2.0 now runs capture, shift and func in that order (flow/r2.mk),
so that only the small func repair follows the hold repair. That layout
(trial f) kept +56.4 ps of setup and +9.8 ps of hold in the sign-off's slack
check, but the lane port registers came 11.0 ps earlier than in release 1.2
at SS.

Lane port registers
-------------------

The post-tree step that moves the lane port registers' branches up one
level now also widens their 31 leaves to BUFx24, whose larger input slows
the shortened branch above them. On the routed layouts of the fourth power
attempt that gave 3.6 ps (runs/r2-close-2.rst).

========================================= ============ ============ ============ ============
figure                                    first        trial d,     trial f,     final
                                                       edits after  ECO order
                                                       the tree     capture,
                                                                    shift, func
========================================= ============ ============ ============ ============
flow: func setup, lane / flit (ps)        +64.4/+48.4  +54.0/+50.1  +54.0/+50.3  +60.4/+49.4
flow: hold in shift (ps)                  +12.4        -0.8         +7.3         +15.1
tree in shift at SS, flit (ps)            297.2        268.2        268.2        263.6
tree in shift at SS, lane / apb (ps)      277.9/288.4  258.0/235.6  258.0/235.6  256.3/235.8
sign-off setup / hold (ps)                +57.8/+0.6   +57.9/+4.2   +56.4/+9.8   +57.6/+7.8
lane port mean at SS against 1.2 (ps)     -9.9         not run      -11.0        -6.9
========================================= ============ ============ ============ ============

The sign-off figures of the last three columns come from ``signoff run
--only slack,electrical``. The final layout has a final DEF with SHA-256
858ebf40964a0ea8c10149971fdf90d4dfb98d14f516759c1bc7629350abc7a3, and its
whole sign-off is runs/signoff-13.rst.

Not changed: the flow of releases 1.0 to 1.2. The ECO modes of 2.0 are set in
flow/r2.mk, and the scan_clk and leaf edits run only in the flow of 2.0.
