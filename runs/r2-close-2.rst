r2-close-2: a fourth attempt at the power goal, and the layout's open checks
===========================================================================

The start was the final layout of release 2.0 at commit a805263 (runs/r2-close-1.rst,
signoff-9): 284.33 mW on the sign-off's window against the goal of 276 mW, the
lane port registers' mean clock arrival 10.5 ps (SS) and 10.1 ps (FF) after
release 1.2's against the bound of 10 ps, and the CRC path at +33.8 ps of setup
slack against the 40 ps that the recovery rules keep on flit_clk. Every trial
below is a full run of ``make r2-final`` (5 to 7 minutes on 8 threads) in a
scratch clone. Where the table gives their figures, they come from sign-off
runs of the trial's own (``--only power`` and ``--only slack,electrical``,
and ``clocks`` where named), ``make port-arrivals`` on the trial's sign-off
parasitics and the project's check-clocks and check-vt; a trial marked not
run had no power run, and its other figures come from the flow and those
checks. The trials' folders are scratch and not kept.

Where the hold buffers go
-------------------------

The sign-off's per-instance power of a805263 puts 4.35 mW in the 12,280 hold
buffers (7,630 BUFx2, 4,648 BUFx4). Traced to their ends, 3,004 chains end on
a scan flop's SI pin, 1,227 on a D pin, 1,014 on a RAM pin and about 2,000 on
other buffers or inverters. SI paths toggle in func mode, since SI takes the
previous flop's QN. At FF in shift mode a flop feeding its neighbour directly
has about 14 ps of hold slack with no skew (clock to QN 32.2 ps, hold 8.1 ps,
uncertainty 10 ps), under the flow's margin of 15 ps, so nearly every such
path gets a buffer, and paths between the subtrees of two clock gates saw up
to 50 ps of skew. The kit's hold buffers are barred by the platform with every
cell named xp, although they give far more delay per energy (Liberty at FF, a
5.8 ps input slew and a 1.4 fF load):

========== ========== =============== =================
cell       delay      internal energy input capacitance
========== ========== =============== =================
BUFx2      16.7 ps    0.228 fJ        0.58 fF
BUFx4      22.2 ps    0.473 fJ        0.58 fF
HB1xp67    14.8 ps    0.096 fJ        0.34 fF
HB4xp67    37.8 ps    0.071 fJ        0.80 fF
========== ========== =============== =================

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - power (mW)
     - result
   * - 4a
     - RVT hold cells freed (flow/r2/config.mk)
     - 281.22
     - hold cells 10,462 at 2.28 mW (8,482 HB1xp67); clock buffers 809 at
       10.70 mW (913 at 11.68 before, another placement); electrical failed on
       12 scan enable pins (u_replay.fifo_wr_data[168]/SE 0.3556 ns at most
       0.32), whose leaf spans 81 by 81 um; lane arrival +8.4 ps (SS), +9.4 ps
       (FF)
   * - 4b
     - scan enable tree built again after the tree, its nets dont_touch; ECO
       setup margin 50 ps; a power recovery in the ECO
     - 280.82
     - electrical failed on the upper levels (scan_en_buffer_696/A 0.3785 ns),
       which the test nets' repair could not buffer; the recovery took its
       whole change back (below)
   * - spend
     - 4b with the place-and-route tool's setting that gives slack above a
       45 ps margin to area and power (tools/README.rst)
     - 281.42
     - 681 clock buffers (9.75 mW) but 2,339 more logic cells (+1.15 mW);
       not kept
   * - 4d
     - 4b with the scan enable nets free
     - 280.94
     - electrical, slack and the sign-off's clocks passed (setup +68.8 ps,
       hold +12.5 ps); lane arrival +9.7 ps (SS) and +10.4 ps (FF), a miss;
       check-clocks failed the 290 ps tree bound in shift mode (lane 307.6,
       flit 317.2, apb 315.8 ps)
   * - 5b
     - 4d with the lane port branches one level shorter
     - 280.83
     - lane arrival -8.0 ps (SS), -1.0 ps (FF); shift-mode trees still over
   * - 5c
     - 5b without the placement's buffer on scan_clk
     - not run
     - shift-mode trees 281.8, 295.5 and 289.0 ps; flit still over
   * - 5d
     - 5c with the tree builder's option to copy clock gates
     - not run
     - no gate copied, the same tree; not kept
   * - 5e
     - 5c with scan_clk's root buffer beside its port
     - 281.14
     - shift-mode trees 261.6, 267.8, 264.6 ps; lane arrival +1.7 ps (SS),
       +7.5 ps (FF); but SLVT 8.2% against 6.8%
   * - 5f
     - 5e with no SLVT cell in the repairs after the tree
     - 280.56
     - SLVT 5.8%; electrical failed on one pin (scan_en_buffer_718/A 0.3273 ns),
       the top of the scan enable tree two hundred microns from the port
       buffer
   * - 5g
     - 5f with one top buffer of the scan enable tree beside the port buffer
       (commit 4352591)
     - 280.82
     - electrical and slack passed (setup +62.5 ps, hold +13.9 ps),
       check-clocks and check-vt (5.6%) passed, lane arrival -8.2 ps (SS) and
       -1.4 ps (FF), flit +2.8 and +5.3 ps; but 1,496 port buffers were
       HB1xp67 or HB2xp67, and the hand-off models' clock-to-output arcs of
       lane_tx_data, lane_tx_idle, flit_tlp_ready and flit_dlp_ready grew by
       up to 1.57 ns at the tables' largest load against release 1.2
   * - 6a
     - 5g with the port buffers set to BUFx2 in RVT before placement's
       repair (commit f6d4e26)
     - not run
     - the placement and so the trees changed: lane arrival -14.2 ps (SS),
       flit +16.8 ps (SS) and +13.9 ps (FF), and the flit tree 303.2 ps in
       func mode against 290; not kept
   * - 6b (final)
     - 5g with the port buffers set to BUFx2 in RVT in the ECO, on the routed
       layout (flow/r2/port_buffers.tcl)
     - see below
     - see below

Power recovery
--------------

``repair_timing -recover_power 100`` was run in the ECO's func session after
the setup margin repair (trial 4b). It resized 8,882 cells, left the worst
setup slack 0.1 ps under its margin of 45 ps, and took its whole change back,
as r2-close-1 saw on the routed layout of a805263. Scratch sessions of the
same database tried margins of 42 and 45 ps, half of the paths, no threshold
changes, and the 365 or 781 cells on paths under 55 or 60 ps held
dont_touch: each took its change back the same way or changed nothing. The
details are in tools/README.rst. No recovery stands in the flow, and the
threshold recovery of ``make recover`` (runs/recover-1.rst) was not run on
2.0.

The clock trees
---------------

The lane port registers hang on 26 leaves under four buffers of the fifth
level. On the routed layouts of trials 4a and 4d with their sign-off
parasitics, timer sessions tried sizes in place: every leaf at BUFx12f took
the lane port registers' mean arrival 1.6 ps earlier, every leaf at BUFx24
3.6 ps later, and any level above them at BUFx16f or BUFx24 0.6 to 9.5 ps
later, since the larger inputs slow the level above. At the tree stage, with the placement's
wire estimate, moving the four buffers up one level took the mean from 272.3
to 255.4 ps and the mean of all lane clock pins from 272.5 to 270.1 ps;
flow/r2/lane_port_branches.tcl does that. The tree builder's skew limit at
50 ps built the same tree as at 40 ps, and a longest distance between its
buffers of 80 or 50 um built the lane tree 42 to 43 ps longer, so neither
was kept.

In shift mode the flit controller's scan_clk came 30 ps late through a BUFx3
that the placement's repair had put on scan_clk before the tree (as in the
first attempt of r2-close-1), and the tree builder then padded the apb branch
to match. flow/r2/cts.tcl takes such buffers out before the tree. The root
buffer of scan_clk stood 83 um from its port on the south edge, which the
port's driver then ran; with the placement's estimate, moving it beside the
port took the shift-mode arrival at the flit controller from 74.5 to 45.8 ps,
at the lane controller from 123.8 to 102.9 ps and at the apb clock mux from
206.8 to 186.0 ps. flow/r2/post_cts.tcl does that after the tree. flit_clk's
root buffer stands 64 um from its port as well, but it stays: moving it
would take the flit port registers about 20 ps earlier than in release 1.2.

Final layout
------------

The final layout is trial 6b, the layout that commit a4c2ed6 builds (final
DEF SHA-256 11a57c1b3fb93b15b4f65746a9463fddbd05b40759f92c73192d64ef06f296f4).
Its whole sign-off is runs/signoff-10.rst. The project's checks on the same
build, with the parasitics of that sign-off run where they need them:

======================================== ===================== ==========================================
check                                    target                final layout
======================================== ===================== ==========================================
check-clocks: insertion, slow corner     at most 380 ps        318.1 ps (func, flit)
check-clocks: tree, controller excluded  at most 290 ps        281.2 ps (func, flit); shift 268.3 ps
check-clocks: skew                       at most 60 ps         35.7 ps (lane)
check-vt                                 at most 6.8% SLVT     5.6% (5,571 of 99,301 logic cells)
lane port registers, mean arrival        within 10 ps of 1.2   229.6 ps SS (-8.2), 153.8 ps FF (-1.4)
flit port registers, mean arrival        within 10 ps of 1.2   277.6 ps SS (+3.4), 179.6 ps FF (+5.8)
check-views                              2 ps                  7,254 of 7,292 arcs within 2 ps, none
                                                               optimistic by more than 0.53 ps
port buffers                             BUFx2, as 1.2         1,814 BUFx2_ASAP7_75t_R, 1,513 swapped in
                                                               the ECO
======================================== ===================== ==========================================

check-floorplan, check-flow, check-latency, the scan flush of all 32 chains,
the four-state runs, check-spares and check-bumps passed, and each bad case
failed as it must. ``make r2-handoff-clocks`` passed in both test-enable
variants, and the table of moved arcs in doc/integration.rst was written
again from the views of this layout (``make compare-views-doc`` with the views
of release 1.2 from a clean rebuild of 1.2 in a scratch clone).
