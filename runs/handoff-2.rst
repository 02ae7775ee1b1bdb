handoff-2: the hand-off of release 2.0 against release 1.2, a dry run
=====================================================================

The hand-off targets of release 2.0 were run on the first layout of 2.0 with
the macro clock gates (commit 67d091a, final DEF SHA-256 6df92bd2...),
copied into build/r2 and run with the targets of commit f5c7a07, to show
that they run and how long they take before the final layout comes. The
release 1.2 side is the hand-off of its signed-off layout (final DEF
648d2280...), whose files still match the checksums of its README.txt. Four
threads at most were used, beside other work on the machine.

=================== =========== ==========================================
target              time        result
=================== =========== ==========================================
r2-gds              16 s        only the GDS merge ran, every stage before
                                it was current
r2-handoff          1 min 35 s  extraction and the 13 views
r2-check-views      2 min 1 s   check-views FAIL (one arc 3.28 ps
                                optimistic), check-views-bad passed
compare-views       19 s        passed: the models hold the same 1,896
                                ports and 3,665 arcs a corner, and the
                                table in the integration notes is the one
                                that they give
compare-views-bad   31 s        passed, every case as it must
r2-port-arrivals    3 min 37 s  passed, every mean within 10 ps of
                                release 1.2
r2-handoff-clocks   14 min 41 s passed in both variants, two sessions of
                                two threads at a time
handoff-clocks on   11 min 45 s passed in both variants
release 1.2
=================== =========== ==========================================

The extraction of the hand-off equals the sign-off's own on this layout
(the SPEF of a sign-off run on the same layout differs only in its date
line), as it does on release 1.2, so one extraction serves the views, the
port arrivals and both corners.

Timing models
-------------

Both releases' models have the same ports, directions, bus widths and arcs.
Almost every arc moved, because the port cells are placed and sized anew:

.. code-block:: text

   compare_views: 30285 arc tables compared, 29263 moved beyond 2 ps, largest -238.52 ps on
     lane_tx_data[121] rise_transition (clock to output, early, slow)
   compare_views: 5688 pin capacitances compared, 2850 moved beyond 0.9 fF, largest -32.158 fF
     on flit_tlp_data[322] (fast)

At the first grid point of each table, near the constraints' drivers and
loads, 22,356 tables of the three corners still move beyond 2 ps. At SS, 733 setup and 756 hold
tables ask more of the chip by over 2 ps there (up to +168.5 ps setup on
lane_rst_n and +119.1 ps hold on flit_tlp_data[146]), and 391
clock-to-output tables are later (up to +84.1 ps on apb_prdata[31]). Of the
pin capacitances at SS, 479 rose and 471 fell. flit_tlp_data[322] had 33.2
fF in release 1.2, where it fed an INVx1 placed far from its pin, and has
1.05 fF in 2.0, where a hold buffer stands beside the pin. A chip that
closed against the models of release 1.2 must time its paths to the block
again. Keeping the port registers and port cells out of recovery does not
keep these arcs, because the flow places and sizes the port cells afresh.

check-views failed on one arc:

.. code-block:: text

   flit  max       6           1  +3.28 ps flit_dlp_ready fall max       +0.88 ps flit_tlp_ready fall max
   FAIL  no model arc optimistic by more than 2 ps against the timer with the specification's
     on-chip variation: 3.28 ps at flit_dlp_ready fall max
   note: 7237 of 7292 arcs within 2 ps, 54 pessimistic by up to 18.88 ps (apb_pwrite rise hold)

The timer's worst path to flit_dlp_ready now starts at the flit reset
synchronizer's last stage (u_flit_rst_sync.stages[1], a DFFASRHQNx1) and
passes the inverter that drives the synchronized reset (INVx3 with 22.4 fF
and a 90 ps slew) and two rebuffers, 661.1 ps in all at SS. In release 1.2
it started at the DLP skid register. The model's clock-to-output arc comes
out 3.28 ps shorter. The final layout must pass this check, so the path is
left to the closure of 2.0.

Port-register arrivals
----------------------

flow/port_arrivals.tcl and flow/port_arrivals.mk were taken from their own
commit (ffe4a60), which is not yet merged, and removed again after the run.

.. code-block:: text

   mode     corner  group  registers  release 1.2  this layout  change
   func     SS      lane   656        237.8        247.5        +9.7
   func     SS      flit   1084/1079  274.2        279.1        +4.9
   func     FF      lane   656        155.2        164.7        +9.5
   func     FF      flit   1084/1079  173.8        181.8        +8.0

Capture mode gave the same figures. Every mean stays within 10 ps, but the
lane domain keeps only 0.3 ps at SS and 0.5 ps at FF, against +3.7 ps and
+5.8 ps on the layout of r2-flow-1 without the gates. The flit group holds
1,079 registers here and 1,084 in release 1.2.

Clock pairs
-----------

The same pairs were listed on the hand-off of release 1.2, read from the
main build, in 11 min 45 s for both variants (the commands of ``make
eco2-handoff-clocks``). Its pairs and figures are those of release 1.1 in
the integration notes. Setup at SS and hold at FF, in ps:

===== ============ ======== ======== ========= ========== ======== =========
mode  registers    launch   capture  setup 1.2 setup here hold 1.2 hold here
===== ============ ======== ======== ========= ========== ======== =========
func  lane tree    lane_clk lane_clk +28.8     +78.3      +13.7    +14.3
func  flit tree    flit_clk flit_clk +37.3     +41.4      +13.8    +12.8
func  staging RAMs flit_clk flit_clk +236.2    +152.4     +26.3    +23.8
func  staging RAMs lane_clk lane_clk +83.0     +105.7     +16.8    +24.1
shift lane tree    scan_clk scan_clk +9135.2   +9173.3    +15.1    +14.9
shift flit tree    scan_clk scan_clk +8791.5   +8810.8    +16.1    +15.0
shift staging RAMs scan_clk scan_clk +8966.2   none       +16.8    none
===== ============ ======== ======== ========= ========== ======== =========

With the test enables kept, the staging RAMs of this layout have no clock
in shift mode: their clock now passes a gate whose test enable is scan_en,
which the timer treats as the other scan-enabled gates. The path from
scan_clk to the staging RAMs in capture mode (16 ends, +3979.1 ps in release
1.2) is gone as well. With the test enables released, every register and
RAM is timed in shift mode:

.. code-block:: text

   release 1.2
   shift    lane_tree        scan_clk  scan_clk  13327       +4259.4  13327      +13.7
   shift    flit_tree        scan_clk  scan_clk  20265       +4234.0  20265      +13.8
   shift    staging_macros   scan_clk  scan_clk  1248        +8966.2  1248       +16.8
   this layout
   shift    lane_tree        scan_clk  scan_clk  13375       +4309.8  13375      +14.3
   shift    flit_tree        scan_clk  scan_clk  20325       +4307.4  20325      +1.5
   shift    staging_macros   scan_clk  scan_clk  1248        +8882.4  1248       +23.8

The flit tree's +1.5 ps at FF is the port path from flit_tlp_data[537] to
the D pin of u_assembler.u_tlp_skid.spare_data[537], against +13.8 ps in
release 1.2. It holds, but with little to spare.

Not run or not checked
----------------------

- ``make eco2-handoff``, ``make r2-compare-views``, ``make
  eco2-handoff-clocks`` and ``make r2-handoff-checks`` were not run, because
  they would build release 1.2 in this build. compare-views and the clock
  pairs of release 1.2 read its hand-off from the main build through
  COMPARE_VIEWS_OLD and HANDOFF_CLOCKS_DIR, with the same commands.
- The frozen check, power and the sign-off's timing were not run on this
  layout. The power of this layout, 285.33 mW on the sign-off's window, was
  read from the sign-off power run in the build of that layout and is not a
  figure of this run.
- The integration notes hold this run's table of moved arcs, marked as a
  placeholder, and leave the port arrivals and power of release 2.0 to the
  final layout.
- No layout picture was drawn, because the layout is that of another run.
