eco-2: the metal-only fix of release 1.2
=========================================

The fix of release 1.2 (eco/txls-1.2.fix) moves pin A3 of eco_087173, the
gate that forms the write error of the four registers, from the OR of pwdata
bits 15:11, 8 and 7:0 to the OR of bits 15:11 and 7:5. The new OR is made by
three spare cells of cluster 1 from four released nets. The runs below were
made on commit 737ebbc and the commits before it, in the build of the main
checkout, with the final DEF of release 1.1 rebuilt from committed files
(SHA-256 3f024fa1..., ``make eco2-release``).

Logic
-----

The synthesized RTL of release 1.2 differs from that of release 1.1 at three
points, apb_pslverr and the two bits of the clear sender's pending mask
(``make eco2-reference``). The fix applied to the final netlist of release
1.1 was compared with the sign-off's reference netlist of release 1.2
(``make eco2-fix-check``)::

    netlist_diff: 20540 points proved by the sweep, 0 given to the solver, 0 undecided
    netlist_diff: 0 changed points, 0 new points, 0 cells added, 0 removed

Without the fix the same comparison gives ``3 changed points``
(``make eco2-fix-check-bad``). The equivalence proof of the fixed layout's
netlist with the changed RTL (``make eco2-equivalence``) ended in
``Verdict: EQUIVALENT``.

Choosing the spares
-------------------

The masks M1, V1, M2, V2 and M3 were written into the specification at
commit 0677792, before the fix was first routed. The first choice of spares
(NOR2 spare_1_nor_13 and spare_1_nor_11, NAND2 spare_1_nand_3, nearest to
the APB logic) did not route, and the routing script changed in three ways
before it worked:

============================================== =============================================================
finding in a trial route                       change
============================================== =============================================================
no access point for spare_1_nor_11/A            a via of the tie net stays over the freed input, so that spare
                                                was dropped
the global router routed 3 of 7 nets            it leaves out a net that has special wiring, so a routed
                                                net's own wires are held only after global routing
no access point for _088007_/A                  the router treats held wires as obstacles on their own net
                                                too, so the vias on a routed net's pins are left out of its
                                                held wires
eco_087173/A3 walled in                         the M3 wire that the cut left under a kept V3 via ran down to
                                                the pin's area; it is cut back to a stub of one track pitch
============================================== =============================================================

With those changes, single spares were tried with both inputs on the real
nets of the first NOR2 and the output to A3, on M2 and M3, and each spliced
result was checked by the router's rule check over the fix's window. Of 27
NOR2, NAND2, OR2 and AND2 cells of cluster 1, five had no access point at an
input and the rest left between 1 and 142 violations, mostly where the tie
net's wires run over the inputs in the middle of the cluster. One of them in
every trial was a via that the router drew a second time on an old pin,
which the splice now leaves out. Eight full
sets of three cells were then routed, of which four left no violation. The
set with the shortest wires was taken: spare_1_nor_4, spare_1_nor_2 and
spare_1_nand_7 on the west side of the cluster. A trial of the first sets
with M4 and M5 allowed as well left 14 to 21 violations at the same inputs,
so more layers would not have helped. These trials used variants of
eco/route_fix.tcl and eco/check_fix.tcl that were not kept; only the chosen
set is built by make.

Cut and route
-------------

``make eco2-patch`` cut 18 wiring elements: the vias and stubs of the six
freed spare inputs on the tie net, and the branch of eco_030917 from A3 up
to its V3 via, whose M3 wire is kept as a stub of 36 nm::

    eco_030917: cut NEW M3 ( 196821 34407 ) ( * 35004 ), kept NEW M3 ( 196821 34968 ) ( 196821 35004 )
    spare_1_tie_lo: cut NEW M1 ( 183735 33561 ) VIA12

``make eco2-route`` held 96,022 nets and routed seven::

    route_fix: 7 nets to route, 96022 nets held
    Total wire length = 147 um.
    Total wire length on LAYER M2 = 74 um.
    Total wire length on LAYER M3 = 73 um.
    check_fix: 0 violations in the window 162103 12837 212028 53000

The router itself reported 5 violations left in its scratch copy. All five
lie at old pins of _031952_ and net1173, where the scratch copy leaves out
the held vias, and none is left once the router's wires are added to the
DEF that keeps those vias, which the rule check shows. ``make
eco2-check-fix-bad`` shows the check refusing a copy in which one wire of a
new net is drawn again on another (5 violations).

Timing
------

The router's timer on the fixed layout (build/eco2/final_timing.txt) gives
the same figures as on release 1.1 in every mode, to 0.1 ps:

======= ========= ======== ======== =========
mode    apb_clk   flit_clk lane_clk hold, all
======= ========= ======== ======== =========
func    +442.4    +14.9    +21.3    +15.1
shift   none      +212.1   +77.0    +15.1
capture none      +14.9    +21.3    +15.1
======= ========= ======== ======== =========

The STATUS write check is on the apb_clk paths at 100 MHz, far from the
worst of them. The sign-off's timing of release 1.2 is in the run record of
its sign-off.
