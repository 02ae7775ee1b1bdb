r2-flow-1: the flow of release 2.0 on the function of release 1.2
==================================================================

The root's RTL, which still holds the function of release 1.2 without the
macro clock gates, was taken through ``make r2-final`` and ``make r2-gds``
in build/r2 at commit d705c33, on 8 threads. The die and the core are given
as those of release 1.2 (flow/r2/config.mk), the spare cells of release 1.1
are added after the clock tree and legalized by its repair, and the clock
tree is built with ``-max_skew 40`` as in release 1.0. A second build from
the floorplan on gave the same final DEF (SHA-256 4aa6d6fa...), so the
flow repeats exactly.

============ ======== ============================================
stage        time     result
============ ======== ============================================
synthesis    11 s     the root's RTL, unchanged
floorplan    14 s     core 372.87 x 123.93 um, starting utilization 56.2%
placement    58 s     utilization 60.9%
clock tree   51 s     12 spare clusters, 1,276 cells, 1.22% of the logic area
routing      2 min 34 s
ECO, final   2 min 48 s
GDS          20 s
============ ======== ============================================

Timing
------

The flow's own timer on the final database with extracted parasitics
(build/r2/final_timing.txt):

======== ========= ========= ===== ========
mode     clock     WNS (ps)  TNS   hold WNS
======== ========= ========= ===== ========
func     lane_clk  +69.9     0     +15.1
func     flit_clk  +61.2     0     +15.1
func     apb_clk   +434.6    0     +16.1
shift    scan_clk  +439.6    0     +15.1
capture  lane_clk  +69.9     0     +15.1
capture  flit_clk  +61.2     0     +15.1
capture  scan_clk  +434.6    0     +15.4
======== ========= ========= ===== ========

Both fast clocks keep more than 4% of their period. The sign-off's timer
has not been run on this layout.

Layout
------

Global routing ended 180 tracks over the adjusted capacity on 166 gcell
edges, all of which still had free tracks, against 97 on 86 edges in
release 1.0. Detailed routing left no violation, and the final check
reports ``drc_violations 0`` and ``unrouted_nets 0``. The final layout has
209,952 cells (96,768 of them logic cells, the rest fill and taps), 867
clock buffers against 854 in release 1.2, and 1,453,656 um of wire against
1,405,891 um. Utilization is 64.0%.

Clock trees
-----------

``make check-clocks`` with the variables of 2.0 (build/r2/checks/clocks),
slow corner, in ps:

======== ====== ============= ========== ===== ==========
mode     domain insertion     controller tree  skew
======== ====== ============= ========== ===== ==========
func     lane   217.2-281.9   37.3       244.7 28.1
func     flit   245.7-312.5   38.6       273.9 27.6
shift    lane   275.3-346.3   38.8       307.5 28.1
shift    flit   284.3-356.7   40.1       316.7 27.6
shift    apb    295.0-341.7   32.5       309.2 6.2
======== ====== ============= ========== ===== ==========

Insertion stays under 380 ps and skew under 60 ps, but the check fails the
290 ps bound on the tree in shift mode (lane, flit and apb) and for apb in
capture mode, where release 1.2 has 267.6, 273.2 and 275.3 ps. The latest
lane sink is the read clock of staging RAM 4 in both modes, and the scan
clock's branches are balanced against the fast trees, so the shift figures
follow the fast trees' latest sinks. The macro clock branches change with
the clock gates of release 2.0, so the tree is to be tuned on that RTL.

Port registers
--------------

The mean clock arrival at the port registers (lane_clk: the 656 registers
that drive lane_tx_*; flit_clk: the 2,162 registers that take the flit_* and
ack_* inputs), midway between early and late, from a session of the flow's
timer with its own extraction on each final database (no make target gives
these figures yet):

======== ======= ============ ============ =======
clock    corner  release 1.2  r2-flow-1    change
======== ======= ============ ============ =======
lane_clk SS      237.8        241.5        +3.7
lane_clk FF      154.7        160.5        +5.8
flit_clk SS      273.7        272.0        -1.7
flit_clk FF      173.0        175.0        +2.0
======== ======= ============ ============ =======

func and capture gave the same figures. All four stay within 10 ps.

Checks
------

- The sign-off's frozen check of signoff/txls_r2.toml against the final DEF
  of release 1.2 passed with 0 changes on ports, pins, pin order, outline and
  the layers V7, M8, V8, M9, V9 and Pad, first on the floorplan DEF
  (``make r2-frozen``, 112 s) and then on the final DEF (157 s).
- ``make check-spares SPARES_DEF=build/r2/final.def`` passed: 12 complete
  clusters, 1.13% of the logic area, every logic cell within 40.4 um of a
  cluster, 14 of the spare flops on leaves behind a clock gate.
- ``make r2-check-floorplan`` passed on the placed DEF, every scan register
  on one of the 32 chains.
- ``make r2-early`` (the sign-off's early checks on the placed DEF): lock,
  placement, sdc, constrained and exceptions passed, 6 min 10 s.
- ``make r2-equivalence``: ``Verdict: EQUIVALENT`` with scan_en held at 0,
  32 s.
- ``make eco-release`` rebuilt release 1.0 from synthesis after the change
  of tools/tools.mk and gave its final DEF again (SHA-256 1517d251...).

What failed or was not run
--------------------------

The SLVT share of the final layout is 15.1% (14,577 of 96,768 logic cells),
against 6.8% in release 1.2, so it rose and misses the target of release
2.0. It was 7.9% after the clock tree and doubled in the setup repair after
global routing, which sized 12,672 cells at once and changed 8,544 of them
to another threshold. A trial in build/r2x that kept the repairs off SLVT
ended at 3.1% but with +18.0 ps on flit_clk and +25.3 ps on lane_clk, under
the 4% floor, and a trial with ``-max_skew 60 -max_slew 40`` ended at 6.1%
with +1.2 ps on flit_clk. The share is left to the threshold recovery.

The tree bound of 290 ps fails in shift mode, as above. Power, IR drop, the
sign-off's timing, DRC and LVS were not run on this layout, and it has no
macro clock gates yet.
