Piacenza-TXLS integration notes
===============================

``txls`` is a hard block of 376.926 x 128.296 um, placed eight times in the
server processor, once for each x16 root port. It is delivered as a routed
database with its abstract, timing models, netlist, parasitics and one set of
constraints for each mode. The figures below come from the clean-checkout
sign-off recorded in runs/ (the README names the run and its commit) unless a
row says otherwise.

Outline
-------

The die spans (0, 0) to (376.926, 128.296) um in orientation R0 and carries
standard-cell rows of 0.27 um in a core inset by about 2 um on each side.
The pin sides and every figure below hold for orientation R0, with the FLIT
and lane pins on the north edge.

Signals are routed on M1 to M7, and the power grid covers the whole block on
M8 and M9, so the chip must not route across the block on any layer. There
are no pins on the east and west edges, and the blocks can abut there. The
chip must leave a routing channel along the north edge for 1,750 pins and
along the south edge for 146.

The twenty macros lie inside the outline and need no keep-out outside it.

=================== ===== ============ ============================================
macro               count size (um)    place
=================== ===== ============ ============================================
fakeram7_256x256    4     33.25 x 84.0 replay buffer, south edge of the west half
fakeregfile_64x64   16    8.36 x 28.0  staging FIFO, south edge below the lane pins
=================== ===== ============ ============================================

Pins
----

Every signal pin is a 0.024 x 0.084 um shape on M5 or a 0.032 x 0.070 um
shape on M7 at the die edge. Neighbouring pins alternate between the two
layers, so the spacing on one layer is twice the spacing given below. The
x positions are pin centres from the routed design.

======================= ====== ====== ========= ========= =================
group                   side   pins   from (um) to (um)   spacing (um)
======================= ====== ====== ========= ========= =================
flit_tlp_*              north  1,027  2.124     176.988   0.170
flit_dlp_*              north  51     177.168   185.680   0.170
flit_clk, flit_rst_n    north  2      185.868   186.000
ack_*                   north  12     186.204   188.048   0.168
lane_rst_n, lane_clk    north  2      188.220   188.432
lane_tx_*               north  656    188.652   374.796   0.291 within a
                                                          lane slot of
                                                          11.654
apb_*                   south  79     167.100   177.132   0.128
scan_*, test_mode       south  67     177.232   185.744   0.128
======================= ====== ====== ========= ========= =================

Each lane slot holds its 40 data bits in ascending order followed by its idle
bit, from lane 0 at the west end of the east half to lane 15. Every bus runs
from bit 0 at its west end. The complete order, with each pin's side, layer
and position, is the pin table of the hand-off set.

Power
-----

VDD and VSS enter on M9. The block's M9 straps run north to south over the
whole die, 1.6 um wide in VDD and VSS pairs every 5.4 um, and M8 straps of the
same width and pitch cross them. The 69 M9 straps of each net are its
supply pins.

The IR drop figures assume an area array of micro-bumps on the block, one
bump of each rail every 40 um in x and y. The bumps stand in rows 40 um
apart, VDD and VSS alternating every 20 um along a row, the southern row at
y = 16.16 um and a VDD bump at x = 369.45 um. Each bump has a 12 um pad whose
vias join every M9 strap of its rail that it covers. This gives 30 VDD and
27 VSS bumps. With these as ideal supplies, the drop within the block is
2.64% of VDD and 2.53% of VSS at SS (0.63 V) and 306.8 mW, against a budget
of 3% of each rail for the block alone. The chip must deliver those bump
sites, or a grid that feeds every M9 strap at least as densely, and carries
its own drop in its own budget. Macro power is an estimate from abstract
models (see Views).

Clocks
------

Each fast clock enters at its pin and reaches the tree through a clock
controller at the middle of its domain, which passes the functional clock in
func mode, two pulses per capture request in capture mode and scan_clk in
shift mode. apb_clk passes a clock mux that selects scan_clk in shift and
capture modes. The constraints drive each clock pin through a
BUFx4_ASAP7_75t_R, as every other input, and the chip's clock tree must
allow for the insertion delay below.

======== ======= =========================== ==============================
clock    period  mode                        tree
======== ======= =========================== ==============================
lane_clk 625 ps  func, capture               lane domain
flit_clk 1000 ps func, capture               flit domain
apb_clk  10 ns   func                        APB domain
scan_clk 10 ns   shift (every domain),       every domain in shift mode,
                 capture (APB domain)        APB domain in capture mode
======== ======= =========================== ==============================

Insertion delay from the clock pin to the register and macro clock pins,
with the part inside the controller, and skew within the domain, in ps:

======= ====== ====== ======== ============= ========== =====
mode    corner domain source   insertion     controller skew
======= ====== ====== ======== ============= ========== =====
func    SS     lane   lane_clk 215.0 - 269.7 46.0       19.2
func    SS     flit   flit_clk 246.8 - 313.2 48.1       28.6
func    SS     apb    apb_clk  124.9 - 151.0 39.9       6.5
func    FF     lane   lane_clk 139.5 - 175.6 26.4       14.8
func    FF     flit   flit_clk 152.1 - 200.9 26.8       26.3
func    FF     apb    apb_clk  78.1 - 96.4   21.9       6.8
shift   SS     lane   scan_clk 256.5 - 315.2 47.6       19.2
shift   SS     flit   scan_clk 255.0 - 321.5 49.0       28.6
shift   SS     apb    scan_clk 268.5 - 312.3 39.1       6.5
shift   FF     lane   scan_clk 160.7 - 199.1 27.5       14.8
shift   FF     flit   scan_clk 157.1 - 205.9 27.5       26.3
shift   FF     apb    scan_clk 168.5 - 198.2 20.7       6.8
======= ====== ====== ======== ============= ========== =====

Capture mode has the figures of func mode on lane_clk and flit_clk and those
of shift mode on the APB domain. The three functional clocks are
asynchronous to each other, and every crossing between them is synchronized
inside the block.

Resets
------

lane_rst_n, flit_rst_n and apb_rst_n are active low and assert
asynchronously. Each is released inside the block through a two-stage
synchronizer in every domain that uses it, so the chip can release them in
any order and at any time.

============ ============== ============================================
reset        minimum length effect
============ ============== ============================================
lane_rst_n   32 ns          lane striper and staging FIFO cleared, lanes
                            idle until the configuration is resent
flit_rst_n   64 ns          FLIT side, replay state and FIFO cleared, the
                            sequence restarts at 0, the lanes send the
                            FLITs already taken from the FIFO and then
                            IDLE FLITs (Interface, Resets)
apb_rst_n    40 ns          APB registers back to their reset values,
                            the applied copies in the other domains kept
============ ============== ============================================

Asserted together, each reset needs its own minimum length.
While a domain is in reset its inputs take no transfer: flit_tlp_ready and
flit_dlp_ready are 0, ACK and NAK are ignored and apb_pready is 0. In test
mode the synchronizers of the domains pass the port resets straight to the
registers, so a test pattern sets them like any other input (Test). The
clock controllers keep their own synchronizers in test mode, but their reset
acts only in func mode.

Test
----

Full scan has 32 chains on scan_in[31:0] and scan_out[31:0], each inside
one domain. Each chain's flip-flops have only an inverting output, so a chain
may invert its data, and the pattern generator takes the netlist's order.

========= ======= ============ =============
domain    chains  index        length
========= ======= ============ =============
APB       1       0            120
flit      18      1 to 18      532 or 533
lane      13      19 to 31     510
========= ======= ============ =============

The clock controllers' own flip-flops are not on the chains. A test session
runs as follows:

1. With scan_clk low, set test_mode to 1. The fast controllers stop their
   functional clocks and hand the trees to scan_clk at least two scan_clk
   cycles later.
2. Shift with scan_en at 1, the three resets at 1 and scan_clk at up to
   100 MHz. scan_in may change up to 5 ns after a rising edge, and scan_out
   is valid 5 ns before the next one. The longest chain takes 533 cycles.
3. Capture: set the resets that the pattern needs from a rising scan_clk
   edge before scan_en falls, and hold them steady until after the last
   capture pulse. Drop scan_en half a scan_clk period after a rising edge
   and hold it low for at least 40 ns with scan_clk stopped or running. Each
   fast domain gets exactly two pulses of its own functional clock whatever
   its reset holds, and the APB domain one scan_clk edge for each scan_clk
   period. Raise scan_en again for at least four cycles of the slower fast
   clock before the next request.
4. Leave test mode with scan_clk low. The functional clocks return 10 ns
   after the controllers see test_mode at 0.

lane_clk and flit_clk must run throughout test mode, because the capture
pulses are taken from them. In func and capture modes the scan outputs are
held at 0.

Port timing
-----------

The constraints assume that each input is driven by a BUFx4_ASAP7_75t_R and
that each output drives 5 fF. Input and output delays count from the mean
clock arrival at the block's registers, which the hand-off constraints
resolve into numbers. The chip has the figure below for its own part of
each path, counted from that arrival, and the block takes the rest of the
period.

================ ============== ===================== =====================
ports            modes          input, chip's part    output, chip's part
================ ============== ===================== =====================
flit_*           func, capture  400 ps of 1000        400 ps of 1000
ack_*            func, capture  500 ps of 1000
lane_tx_*        func, capture                        280 ps of 625
apb_*            func           5 ns of 10 (apb_clk)  5 ns of 10 (apb_clk)
apb_*            capture        5 ns of 10 (scan_clk) 5 ns of 10 (scan_clk)
every data port  shift          5 ns of 10 (scan_clk) 5 ns of 10 (scan_clk)
================ ============== ===================== =====================

The resets carry a bound rather than a launch clock: 625 ps to the lane
domain, 1 ns to the flit domain and 10 ns to the APB domain in func mode,
and 10 ns from the tester's scan_clk edge in capture mode. test_mode and
scan_en are static in each mode.

Views
-----

``make handoff`` builds every view from a clean checkout into build/handoff/,
with a README.txt that lists them with their checksums, and ``make
check-views`` holds them to one another: the same ports, directions and
widths in the LEF, the three timing models and the netlist, a LEF of the
die's size, the pins on the sides and layers above, each mode's constraints
read back on the netlist with no unmatched object, and the SS model's port
arcs against the timer on the routed design.

================= ==========================================================
view              contents
================= ==========================================================
txls.gds          layout merged with the kit's cells
txls.lef          abstract: size, pins, supply straps, obstructions
txls_slow.lib     timing model at SS, func mode
txls_typical.lib  timing model at TT, func mode
txls_fast.lib     timing model at FF, func mode
txls.v            final netlist with scan
txls.spef         parasitics, one extraction for every corner
txls.def          routed design
txls.odb          routed database, for the place and route tool only
txls_func.sdc     constraints of func mode, with resolved numbers
txls_shift.sdc    constraints of shift mode, with resolved numbers
txls_capture.sdc  constraints of capture mode, with resolved numbers
txls_pins.csv     pin, interface, side, layer and position
================= ==========================================================

The timing models hold the 5% on-chip variation in their check arcs but not
in their clock-to-output arcs, which take the derate that the chip applies
to the txls cell. Of 7,292 port arcs of the SS model, 7,267 agree with the
timer on the routed design within 2 ps. The other 25, on flit_dlp_data and
apb_pwdata, are pessimistic by up to 7.05 ps, because a model pairs the
latest data arrival at a port's registers with the earliest clock among
them. The constraints are resolved at SS, and their port delays refer to a
register clock pin of this netlist, so they serve only with it.

In shift and capture modes each controller holds one of its two clocks off
its tree, and the constraints of the mode make that gate's enable a constant:
case analysis on the fast-side gate's enable in shift mode, and scan_en at 0,
which closes the shift-side gate, in capture mode. OpenROAD's timer stops a
clock at a gate whose enable is constant. With the hand-off netlist,
parasitics and constraints it puts exactly one clock on each tree in each
mode, scan_clk in shift mode and the domain's own clock in capture mode, so
no fast clock meets scan_clk at a register behind a controller. Every clock
pair that reaches those registers is listed below, with setup at SS and hold
at FF in ps (``make handoff-clocks``, on the release 1.1 hand-off, local
build of commit b517966).

======= ============= ======== ======== ========= ======== ======
mode    registers     launch   capture  endpoints setup    hold
======= ============= ======== ======== ========= ======== ======
shift   lane tree     scan_clk scan_clk 3,852     +9135.2  +15.1
shift   flit tree     scan_clk scan_clk 353       +8791.5  +16.1
shift   staging RAMs  scan_clk scan_clk 224       +8966.2  +16.8
capture lane tree     lane_clk lane_clk 13,306    +28.8    +13.7
capture lane tree     flit_clk lane_clk 6         +444.9
capture lane tree     scan_clk lane_clk 1,384     +408.7
capture flit tree     flit_clk flit_clk 20,238    +37.3    +13.8
capture flit tree     lane_clk flit_clk 6         +445.6
capture flit tree     scan_clk flit_clk 128       +603.6
capture staging RAMs  flit_clk flit_clk 1,136     +236.2   +26.3
capture staging RAMs  lane_clk lane_clk 112       +83.0    +16.8
capture staging RAMs  scan_clk flit_clk 16        +3979.1
======= ============= ======== ======== ========= ======== ======

The release 1.0 hand-off gave the same pairs, with 347 and 20,233 endpoints
on the flit tree, +795.9 ps from scan_clk to the flit tree, and the other
figures within 2.7 ps of these. The new scan_clk to flit_clk path of release
1.1 runs from the clear bits of the APB domain to ACKNAK_ERROR.

In capture mode scan_clk reaches the fast domains only as the clock of the APB
registers and of the port resets, whose paths are bounded as in Port timing.
The blank hold entries are crossings between asynchronous clocks and paths
from the port resets, where the constraints check no hold. The controllers'
own registers run on both their clocks in both test modes. Their crossings
keep at least 262.0 ps of setup against a bound of one fast clock period, and
their hold on either clock is at least 19.5 ps.

In shift mode the timer passes only the falling edge of scan_clk through
the 60 clock gates whose test enable is scan_en. The kit's clock gate
model has a falling-edge arc conditioned on the enable or the test enable
next to its unconditioned arc, and the timer leaves the unconditioned arc
out once that condition is held true. The registers behind those gates
are then not timed in shift mode, which is why the shift rows count fewer
endpoints than the capture rows. With those test enables left unconnected
in the timer (``HANDOFF_CLOCKS_TEST_ENABLES=released``), every register
is timed in shift mode. On the release 1.0 hand-off (not run on 1.1) the
lane tree kept +4258.2 ps of setup and +13.7 ps of hold on 13,327
endpoints, the flit tree +4233.5 ps and +13.5 ps on 20,259, and the
staging RAMs +8966.0 ps and +16.8 ps on 1,248. The flit tree's worst hold
is on the D pin of a FLIT input register, which the timer also checks in
shift mode. A chip that times shift mode with this kit's models in the
same timer needs the same step.

Both SRAMs have only abstract and typical views, and no layout in the kit.
Their timing, power and drop figures, and every timing model arc that passes
through them, are estimates. The LVS of the block traces metal to the cells'
pins without device extraction, and the kit has no antenna rules, so
antennas were not checked. The block's ports should be timed again once the
memory compiler's views replace the abstract ones.

Release 1.1
-----------

Release 1.1 is an ECO on the routed layout of release 1.0 (README, Status).
For the chip it changes the following, and nothing else:

- Function: STATUS bits 9 and 10 (SEQ_ERROR, ACKNAK_ERROR) are
  write-one-to-clear. A STATUS write with a bit set outside 10:9 still
  completes with apb_pslverr = 1 and changes nothing (Interface, STATUS).
- Outline, pins, pin order, layers and the power grid are those of release
  1.0. The sign-off's frozen check compares them with the released final
  DEF and finds no change, and no released cell has moved.
- The views are rebuilt from the ECO layout (build/eco/handoff/, the same
  file names). The netlist has the 57 cells of the patch, 1,280 spare cells
  and 2 hold buffers more, and 4 cells fewer. The spare cells are named
  ``spare_<cluster>_<kind>_<n>``, with their tie nets
  ``spare_<cluster>_tie_lo``. A chip-level check that flags unloaded cells or
  flops off the scan chains must allow them.
- Timing models: of the 7,292 port arcs of the SS model, 7,259 agree with
  the timer on the routed design within 2 ps. The other 33 are pessimistic,
  by up to 23.2 ps on the hold arc of apb_pwdata[22], whose bits now also
  feed the STATUS write rule. No arc is optimistic by more than 1.8 ps.
- The clock pairs at the fast registers are those of release 1.0, with one
  path more from the APB domain to ACKNAK_ERROR in capture mode (+603.6 ps,
  table above).
- Clock insertion and skew moved a little where the new and spare flops
  joined leaves: at most 322.2 ps of insertion (49.0 ps in the controller)
  and 29.2 ps of skew at SS and FF, against 321.5 and 28.6 ps in release 1.0
  (tests/check_clocks.py on the ECO layout; the table in Clocks is that of
  release 1.0), within the limits of 380 and 60 ps.

Release 1.2
-----------

Release 1.2 is a metal-only fix on the layout of release 1.1. For firmware
it changes the STATUS write rule, and nothing else of the interface.

- A STATUS write ignores ACTIVE_WIDTH (bits 4:0) and REPLAY_ACTIVE (bit 8),
  so the bring-up sequence that reads STATUS and writes the value back now
  completes with apb_pslverr = 0 and clears the error bits that the value
  carries. In release 1.1 that write failed whenever the lanes were active
  or a replay ran. A write with a bit of 7:5 or 31:11 set still completes
  with apb_pslverr = 1 and changes nothing (Interface, Clearing the error
  bits).
- An error bit that was read as 0 is written back as 0 and is not cleared,
  so an error that arrives between the read and the write stays set.
- STATUS lags the flit domain. A read less than 14 apb_clk cycles after a
  STATUS write can still show a cleared bit as 1, and writing that value
  back clears the bit again, together with any new error of that bit that
  arrived after the first clear. A read-modify-write loop must wait 14
  apb_clk cycles after its last clearing write before the read that it acts
  on (Interface, Read-modify-write).

For the chip's layout, release 1.2 changes the following, and nothing else:

- Only the masks M1, V1, M2, V2 and M3 change. Every cell and fill cell
  keeps its master and place, and V3 to V9, M4 to M9 and the pad layer are
  those of release 1.1. The sign-off's frozen check compares the final DEF
  with that of release 1.1 on every layer and finds changes only on the
  fix's nine nets, each listed with its reason in signoff/txls_eco2.toml:
  cells_added, cells_removed, cells_resized and cells_moved are 0, and
  nets_rerouted is 9.
- The fix uses three spare cells of cluster 1: spare_1_nor_4 (NOR2, bits
  15:11), spare_1_nor_2 (NOR2, bits 7:5) and spare_1_nand_7 (NAND2), which
  drives pin A3 of eco_087173. Gate eco_087172 keeps its place and inputs
  and has no load. The other 1,277 of the 1,280 spare cells, tie cells
  included, are unchanged (106 of them in cluster 1), with their inputs on
  their cluster's tie net and their outputs open.
- The new nets are eco2_status_zero_15_11, eco2_status_zero_7_5 and
  eco2_status_unused_set. The released nets _031997_, net1173, _031952_ and
  net1198 each gain a branch to a spare input, and spare_1_tie_lo and
  eco_030917 are cut where pins left them.
- The views are rebuilt from the fixed layout into build/eco2/handoff/ with
  the same file names. The clock trees are untouched, so the insertion and
  skew figures of release 1.1 stand (at most 322.2 ps of insertion, 49.0 ps
  in the controller, and 29.2 ps of skew at SS and FF, tests/check_clocks.py
  on the fixed layout). Of the 7,292 port arcs of the SS model, 7,259 agree
  with the timer within 2 ps and 33 are pessimistic by up to 23.2 ps, as in
  release 1.1.

Release 2.0
-----------

Release 2.0 is a full-layer revision of release 1.2 that draws less power,
mostly because each RAM's clock pin now passes a clock gate that opens only
for a read or a write (Specification, Macro clock gates). It is a drop-in
replacement. For the chip it changes the following, and nothing else:

- Function, interface and test session are those of release 1.2 except at two
  points. flit_dlp_full rises at the edge that takes the 128th unacknowledged
  sequenced transfer (Interface, FLIT input). A capture request gives each
  fast domain its two pulses whatever lane_rst_n and flit_rst_n hold, so a
  pattern may keep a domain in reset through a capture (Interface, Test). The
  RAM clock gates change no output. In shift mode every RAM still sees every
  scan_clk edge, and in capture mode a RAM sees the capture pulses in which
  the enable register of its gate holds 1. The enable registers are scan flops
  on the chains of their domain, so the pattern generator must take the chains
  of the new netlist.
- Outline, pins, pin order, the M8 and M9 grid and the bump sites are those
  of release 1.2. The sign-off's frozen check of the configuration of 2.0
  compares the final DEF with that of release 1.2 on ports, pins, pin order,
  outline and the layers V7, M8, V8, M9, V9 and Pad, and found no change in
  any of them on the final layout (runs/signoff-13.rst).
- Everything below the grid is built anew: placement, clock trees, routing
  and the spare cells, which are carried as in release 1.1 and keep the names
  ``spare_<cluster>_<kind>_<n>``. Instance and net names of the netlist are
  new, so a chip-level script that names cells of release 1.2 must be
  written again.
- The views have the file names of release 1.0. ``make r2-handoff`` builds
  them into build/r2/handoff/, ``make r2-check-views`` holds them to one
  another and to the timer as for release 1.2, and ``make r2-handoff-clocks``
  lists the clock pairs at the fast registers, with the test enables of the
  clock gates kept and released.
- The RAM clock gates have scan_en as their test enable, like the other
  clock gates of the block. With the test enables kept, OpenROAD's timer
  passes no rising edge of scan_clk through them (Views), so it leaves the
  RAMs untimed in shift mode. A chip that times shift mode with this kit's
  models must release those test enables as well.

Timing models
~~~~~~~~~~~~~

The three timing models of release 2.0 are compared with those of release
1.2 port by port and arc by arc (``make compare-views``,
flow/compare_views.py). Both must hold the same ports, directions and arcs.
Each table of an arc (delay, transition or constraint, rise and fall) is
read at every point of the grid of release 1.2, the later model
interpolated there, and the largest difference counts. An arc moves when
that difference exceeds 2 ps, the agreement to which ``make check-views``
holds the models to the timer, so a smaller move cannot be told from the
error of the model itself. A pin capacitance moves when it changes by more
than 0.9 fF, which changes the delay of the BUFx4_ASAP7_75t_R that the
constraints assume at each input by at most 1.9 ps at SS. The first grid
point (least transition and load) lies close to where the constraints'
drivers and 5 fF loads put the ports, and the table gives the move there
beside the largest one.

The port budgets of the constraints are those of release 1.2, so a chip
that closed against the budgets needs no change. A chip that closed against
the models of release 1.2 must time its paths to the block again with
these, because the port cells are placed anew and their wires and the
registers behind them changed; the port buffers themselves are BUFx2 in RVT,
as in release 1.2. Every moved arc,
with its pin, table, corner and both figures, is listed in
build/r2/compare_views/moves.csv, which ``make compare-views`` writes.

``make r2-check-views`` holds the SS model to the timer on the routed design
as for the earlier releases. On the final layout 7,254 of the 7,292 port
arcs agree within 2 ps, no arc is optimistic by more than 0.53 ps, and 38
are pessimistic by up to 17.4 ps (apb_pwrite fall setup).

The table below is written by ``make compare-views-doc`` from the views of
the final layout, and ``make compare-views`` fails while it differs from the
one that the views give.

.. compare-views start

Written by make compare-views (flow/compare_views.py) from the models at SS,
TT and FF: 28,793 of 30,285 arc tables moved beyond 2 ps, and 2,829 of 5,688
pin capacitances beyond 0.9 fF. Moves are in ps, and in fF for capacitance.

============== =============== ====== ========== ============== ========== ==============
ports          kind            moved  SS largest SS first point FF largest FF first point
============== =============== ====== ========== ============== ========== ==============
ack_nak        capacitance     3      -0.960                    -0.960
ack_nak        hold            6      +23.7      +23.7          +17.9      +17.9
ack_nak        setup           6      -28.5      -28.5          -23.1      -23.1
ack_seq        capacitance     21     +1.771                    +1.771
ack_seq        hold            58     +26.8      +26.8          +24.0      +24.0
ack_seq        setup           57     -30.6      -30.6          -24.3      -24.3
ack_valid      capacitance     3      -1.300                    -1.300
ack_valid      hold            6      +21.8      +21.8          +19.9      +19.9
ack_valid      setup           6      -27.3      -27.2          -20.1      -20.1
apb_clk        clock tree      10     +8.6       +8.6           +4.3       +4.2
apb_clk        period          6      -124.5     -124.5         -47.0      -47.0
apb_clk        pulse width     3      +21.3      +21.2          +8.8       +8.7
apb_paddr      capacitance     3      +1.335                    +1.335
apb_paddr      hold            48     -145.0     -145.0         -70.9      -70.9
apb_paddr      setup           46     -116.7     -116.6         -41.2      -41.2
apb_penable    capacitance     3      +1.768                    +1.768
apb_penable    hold            6      +104.5     +104.2         +40.9      +40.6
apb_penable    setup           6      -99.6      -99.3          -36.2      -36.0
apb_prdata     capacitance     48     -6.783                    -6.783
apb_prdata     clock to output 722    +159.6     +24.3          +199.1     +30.6
apb_pready     capacitance     3      +6.631                    +6.631
apb_pready     clock to output 24     -37.3      -37.3          -16.1      -16.1
apb_psel       capacitance     3      +2.009                    +2.009
apb_psel       hold            4      +8.8       -7.7           +7.3       +5.5
apb_psel       setup           6      +39.2      +39.1          +17.2      +17.2
apb_pslverr    capacitance     3      +5.488                    +5.488
apb_pslverr    clock to output 24     +48.5      +42.8          +48.4      +15.3
apb_pwdata     capacitance     45     +15.701                   +15.701
apb_pwdata     hold            190    +79.5      +79.1          -41.4      -41.4
apb_pwdata     setup           191    -198.7     -194.8         -76.2      -74.4
apb_pwrite     capacitance     3      -8.251                    -8.251
apb_pwrite     hold            5      +19.2      +19.1          +13.5      +13.4
apb_pwrite     setup           5      +6.6       +3.9           +8.2       +4.9
apb_rst_n      capacitance     3      +1.467                    +1.432
apb_rst_n      setup           9      +36.2      +33.7          +14.4      +13.2
flit_clk       clock tree      7      +8.7       +8.7           +9.5       +9.5
flit_clk       period          6      -19.5      -19.5          +89.9      +89.9
flit_clk       pulse width     5      +8.8       +8.1           +9.6       +9.6
flit_dlp_data  capacitance     9      +5.071                    +5.070
flit_dlp_data  hold            275    +46.0      +28.0          +37.2      +24.6
flit_dlp_data  setup           275    +172.2     +171.9         +104.0     +103.9
flit_dlp_full  capacitance     3      +2.749                    +2.749
flit_dlp_full  clock to output 24     +44.5      -26.5          +55.5      -4.8
flit_dlp_ready capacitance     3      +2.247                    +2.247
flit_dlp_ready clock to output 24     +240.3     +53.9          +87.4      +32.6
flit_dlp_valid hold            5      +13.4      +12.5          +14.5      +13.8
flit_dlp_valid setup           6      +179.6     +179.5         +92.2      +92.2
flit_rst_n     setup           6      +34.8      -7.0           +10.6      -9.8
flit_tlp_data  capacitance     1,572  -32.338                   -32.373
flit_tlp_data  hold            6,006  -199.7     -144.8         +94.8      +64.7
flit_tlp_data  setup           6,061  +230.2     -227.3         +114.1     -101.5
flit_tlp_end   hold            6      +74.4      +57.7          +42.2      +30.8
flit_tlp_end   setup           6      -83.4      -65.0          -45.3      -32.6
flit_tlp_ready capacitance     3      -2.096                    -2.096
flit_tlp_ready clock to output 24     +197.4     -36.0          -41.3      -41.3
flit_tlp_valid hold            6      +12.3      +11.9          +16.6      +16.2
flit_tlp_valid setup           6      +63.2      +62.8          +16.9      +16.6
lane_clk       clock tree      10     +6.2       +6.0           +9.0       +8.7
lane_clk       period          4      -41.1      -41.1
lane_clk       pulse width     5      +6.6       +6.6           +22.8      +22.8
lane_rst_n     capacitance     3      +2.089                    +2.076
lane_rst_n     setup           6      +100.2     +61.1          +37.7      +20.2
lane_tx_data   capacitance     999    +11.717                   +11.717
lane_tx_data   clock to output 14,262 +286.1     -63.7          +317.2     -26.4
lane_tx_idle   capacitance     12     -4.694                    -4.694
lane_tx_idle   clock to output 314    -49.9      -21.9          -56.1      +12.5
scan_clk       capacitance     3      -11.103                   -11.103
scan_out       capacitance     81     +27.130                   +27.130
============== =============== ====== ========== ============== ========== ==============

.. compare-views end

Port-register arrivals
~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the port registers,
and release 2.0 keeps that arrival within 10 ps of release 1.2 in each fast
domain, mode and corner. The lane registers are the 656 that drive
lane_tx_data and lane_tx_idle, and the flit registers the 1,084 that take a
flit or ack input through its port buffer. Each register counts midway
between its early and late arrival. Figures are in ps from the clock pin,
those of release 1.2 from run port-arrivals-1 and those of release 2.0 from
``make r2-port-arrivals``.

======= ====== ====== ============ ============ ======
mode    corner domain release 1.2  release 2.0  change
======= ====== ====== ============ ============ ======
func    SS     lane   237.8        230.9        -6.9
func    SS     flit   274.2        275.4        +1.2
func    FF     lane   155.2        159.1        +3.9
func    FF     flit   173.8        179.2        +5.4
capture SS     lane   237.8        230.9        -6.9
capture SS     flit   274.2        275.4        +1.2
capture FF     lane   155.2        159.1        +3.9
capture FF     flit   173.8        179.2        +5.4
======= ====== ====== ============ ============ ======

The figures of release 2.0 come from the final layout with the parasitics
of its sign-off run (runs/signoff-13.rst), and every mean lies within the
10 ps bound. The lane port registers' branches of the clock tree are one
buffer level shorter than the tree builder made them, with their leaves
widened to BUFx24 (flow/r2/lane_port_branches.tcl), since its lane tree
came out about 10 ps later than release 1.2's. The lane registers see the
clock 6.9 ps earlier at SS and 3.9 ps later at FF. A chip that closed
lane_tx_data against release 1.2 gains that much of the PHY's setup margin
at SS and loses it from the hold margin, and the reverse at FF. Shift mode is not compared, because its port budgets
are 5 ns on scan_clk.

Power by window
~~~~~~~~~~~~~~~

Power is counted as the sign-off counts it, on the final netlist at SS with
the activity of the workload run, and the macros carry the specification's
fixed figure of 12 mW per replay RAM and 3 mW per staging RAM on top of
their own views. Both the RAM views and that figure are estimates. The
sign-off's window is x16 traffic from 2,000 to 6,500 ns. The other windows
are figures without a target (runs/power-1.rst, runs/power-5.rst).

============ ============= ============= ============
window       release 1.2   release 2.0   change
============ ============= ============= ============
x16          306.89 mW     280.73 mW     -26.16 mW
x8           255.53 mW     198.58 mW     -56.95 mW
x4           246.37 mW     173.91 mW     -72.46 mW
FLIT stalled 245.86 mW     123.03 mW     -122.83 mW
============ ============= ============= ============

The figures of release 2.0 are those of runs/power-5.rst, and miss the goal
of 276 mW at x16. The static drop of the grid follows the power, and the figures of
Power above hold for release 1.2.
