r2-close-1: closing the layout of release 2.0 and the power goal
================================================================

The start was the flow of release 2.0 with the 36 macro clock gates (commit
0a98331, built in build/r2 on 8 threads). Its final DEF equalled that of the
earlier build of the same commit bit for bit (SHA-256 6df92bd2...), so the
sign-off runs made on that build serve as the figures before any change:
285.33 mW on the sign-off's window, setup +41.4 ps at SS (the CRC path
u_assembler.out_data to u_crc.crc), hold +7.6 ps (shift, FF), and three
misses that a signed-off layout cannot have.

- The sign-off's electrical check failed slew on 14 pins in every mode.
  Eight hang on the net of u_lane_rst_sync.u_mode_inverter, an INVx1 that
  synthesis shares between the seven reset bypass muxes (0.368 ns against
  0.32 ns). The other six hang on one scan enable leaf whose loads include
  the replay RAMs' enable registers, which the placement hook moves to the
  macros after the leaf was formed.
- The SLVT share was 15.1% against release 1.2's 6.8%. The repair after
  global routing resized 12,434 cells for 83 failing ends (8,555 threshold
  changes), because before detailed routing the router sizes all cells
  together.
- ``make check-clocks`` failed the 290 ps tree bound in shift mode, flit
  domain, at 294.1 ps.

.. code-block:: text

   slew/func/SS: 14 pins over; worst u_lane_rst_sync.u_bypass/B2 0.3683 ns (at most 0.32)
   [INFO RSZ-0094] Found 83 endpoints with setup violations.
   [INFO RSZ-0051] Resized 12434 instances: 3118 up, 0 up match, 761 down, 8555 VT
   FAIL: tree 294.1 ps over 290 ps in the flit domain, mode shift, slow corner

Where the power goes
--------------------

The instances of the sign-off's power run, grouped by the names the flow
gives them, show where the cells of 2.0 draw more than those of 1.2 (mW).

================== ======== ======== ========
class              1.2      start    change
================== ======== ======== ========
synthesized gates  20.70    22.15    +1.45
hold buffers       3.66     4.81     +1.15
clock buffers      10.75    11.68    +0.93
repair buffers     11.08    11.66    +0.58
slew buffers       1.02     1.60     +0.58
registers          26.83    26.88    +0.05
================== ======== ======== ========

The hold buffers rose from 10,361 to 13,984, the logic buffers and
inverters from 35,286 to 40,028. An SLVT cell draws about 1.5 times the
internal power of its RVT twin (BUFx2 at SS, 0.219 against 0.137 in the Liberty tables), and
the 9,835 SLVT logic cells drew 4.04 mW of internal power against 8.70 mW
for the 55,579 RVT ones. A power recovery by ``repair_timing
-recover_power`` on the routed layout with the sign-off's parasitics and
activity was tried in a scratch session at setup margins of 40, 20 and 0 ps.
Each time the router resized some 18,000 cells, left one or two CRC ends
short of the margin and took the whole change back, so it was not used.

Attempts
--------

Each attempt was a full run of ``make r2-final`` and a sign-off power run
(``signoff run ... --only power``) on its final layout.

============================= ========= ======= ============ ================= ===============
run                           power     change  SLVT share   tree bound        electrical
============================= ========= ======= ============ ================= ===============
start (0a98331)               285.33    --      15.1%        fails, 294.1 ps   fails, 14 pins
1: thresholds kept in every   283.40    -1.93   6.5%         fails, 338.7 ps   fails, 5 pins
repair
2: thresholds kept after the  284.41    -0.92   6.7%         passes, 287.7 ps  fails, 6 pins
tree
3: leaves at a 40 ps slew     not run   --      --           --                --
4: run 2 with wide scan       284.69    -0.64   6.8%         passes, 286.8 ps  fails, 7 pins
enable leaves on BUFx12f
5: wide leaves on BUFx8       284.06    -1.27   6.7%         passes, 285.4 ps  fails, 1 pin
6: and BUFx16f above them     284.33    -1.00   6.5%         passes, 288.4 ps  passes
(final)
============================= ========= ======= ============ ================= ===============

1. SKIP_VT_SWAP set in flow/r2/config.mk. The floorplan and placement steps
   read that setting as well and placed differently (117 buffers removed at
   global placement against 129). The tree came out with 846 buffers
   against 913, which gave 1.31 mW of the gain (clock buffers 10.36 mW
   against 11.67), and the SLVT logic cells fell to 5,408 (2.31 mW of
   internal power against 4.04). But the repair after placement put a
   BUFx3 (rebuffer8770) on the scan_clk net ahead of the flit controller's
   shift gate, and the shift-mode trees grew to 321.7, 338.7 and 321.1 ps.
   The layout was dropped for that.
2. The setting is made in the tree's and the global route's hooks
   (flow/r2/post_cts.tcl, flow/r2/route.tcl), so floorplan, placement and
   the tree are those of the start. The repairs then upsized instead: 7,329
   cells after the tree and 5,447 after global routing, and the gain fell to
   0.92 mW. The scan enable leaves were still over the slew limit by up to
   0.017 ns after routing, although the hook's repair of the test nets kept
   a 30% margin, because the flow's repair cannot change the leaves that
   reach the moved enable registers.
3. ``-max_slew 40`` for the tree, which the first run of the 2.0 flow had
   found to need fewer buffers, built 948 buffers against 929 on this
   placement, with the lane and flit latencies 12 and 13 ps longer. It was
   judged at the tree and not routed. A hold margin of 10 ps in place of
   15 ps was started next and stopped when the shared disk filled while the
   router wrote its database, so it has no figure. It was not tried again,
   because the start's sign-off hold in shift mode at FF was only +7.6 ps
   with a margin of 15 ps.
4. The hook gave every scan enable leaf that spans more than 60 um a
   BUFx12f (11 leaves). Its 2.18 fF input took the nets above over the
   limit (scan_en_buffer_696/A 0.409 ns).
5. The same leaves get a BUFx8 (0.80 fF, twice the drive of a BUFx4). One
   net above them stayed over (scan_en_buffer_718/A 0.328 ns at SS).
6. The BUFx12f above each widened leaf becomes a BUFx16f, of the same
   input capacitance. Runs 4 to 6 change only scan enable buffers, which
   do not switch in functional mode, so their power differs by what the
   repairs after them did differently.

No attempt came near the goal of 276 mW. The macros' clock pins draw the
96.50 mW that the specification expects once the gates are in, so the cells
must give about 8.7 mW more than they do. The repairs that each layout needs
to meet setup and hold take back most of what a leaner threshold mix saves,
and the largest single gain seen, the leaner tree of run 1, came with a
placement whose shift-mode trees missed their bound.

Final layout
------------

The final layout is run 6 (commit 288ad6d, build/r2, final DEF SHA-256
27da1419...), from the sign-off runs s6 (slack, electrical, clocks), p6
(power) and r2-frozen, and the project's checks on the same build.

============================== ================= ===================================
check                          target            run 6
============================== ================= ===================================
setup, func and capture, SS    0, 4% kept        +33.8 ps (CRC, flit_clk), under 40 ps
setup, shift, SS               0                 +118.1 ps
hold, FF                       0                 +7.4 ps (shift), +10.3 ps (func)
electrical                     pass              19 of 19 items
SLVT share                     at most 6.8%      6.5% (6,285 of 97,394 logic cells)
insertion, slow corner         at most 380 ps    330.6 ps (shift, flit)
skew                           at most 60 ps     26.0 ps (flit)
tree bound                     at most 290 ps    288.4 ps (shift, flit)
frozen check                   pass              10 of 10 items
router violations              0                 0, no unrouted net
============================== ================= ===================================

Port-register arrivals against release 1.2 (``make port-arrivals`` with the
parasitics of s6), in ps:

========== ====== ============ ======== =======
domain     corner release 1.2  run 6    change
========== ====== ============ ======== =======
lane_clk   SS     237.8        248.3    +10.5
lane_clk   FF     155.2        165.3    +10.1
flit_clk   SS     274.2        276.9    +2.7
flit_clk   FF     173.8        179.5    +5.7
========== ====== ============ ======== =======

func and capture give the same figures. The lane domain misses the 10 ps
bound by 0.5 and 0.1 ps. Run 5, whose tree is the same, gave +9.5 and
+9.3 ps, so the repairs after the tree move the lane port registers' mean
by about a picosecond from run to run, and the lane tree of 2.0 sits about
10 ps later than that of 1.2 (the first 2.0 run, without macro gates, was
+3.7 ps by the flow's own extraction).

The flit_clk setup margin is under the 40 ps that the plan keeps for
recovery. No recovery was applied, so this is the layout's own figure: the
start had +41.4 ps on the same CRC class, and the repairs that keep every
threshold gave up 7.6 ps of it.

What failed or was not run
--------------------------

- The power goal of 276 mW is missed (run 6 in the table above); the cells
  draw more than those of release 1.2 (84.07 mW) instead of 8 mW less.
- The lane port-register arrival misses its 10 ps bound by 0.5 ps (SS) and
  0.1 ps (FF), and the flit_clk setup slack is 6.2 ps under the 4% margin.
- The hold margin of 10 ps has no measured figure (disk full).
- ``make r2-frozen`` wants to rebuild releases 1.0 to 1.2, because the copied
  1.2 final DEF is older than what it is built from. The checksum was
  compared by hand (648d2280..., equal) and the sign-off's frozen check run
  directly.
- The layout picture with the macro clock gates marked, the GDS, the margins
  run, the hand-off views and a whole sign-off run were not made in this run.
- The sign-off's clocks check did not finish in runs 1, 2 and 5 (stopped
  for disk space and time); the project's check-clocks passed on runs 2, 4,
  5 and 6.
