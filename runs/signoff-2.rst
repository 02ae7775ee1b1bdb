signoff-2: whole sign-off passes
================================

The flow was rebuilt from synthesis to GDS (flow-2, 9 minutes) with the
assembler change of commit afaea78 and the scan and test port buffers of
commit 03a2643. The bump array was then chosen with the sign-off's own IR
check on that layout (doc/plan.rst, Power and drop). The whole ``signoff run
signoff/txls.toml --record`` of commit 0068eb5 on that layout took 27 minutes
and passed. Commit 0068eb5 rebuilds the same netlist (its design.json change
only gives scan_clk its period), so the layout is that of the committed flow.

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  crossings    20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        60 of 60 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         all: 93.333 % (at least 85), 28 of 30 caught
         control: 90 % (at least 70), 18 of 20 caught
   PASS  ir           2 of 2 items passed
         drop/VDD: 2.6363 % (at most 3), 16.6 mV at clkbuf_leaf_71__018486_
         drop/VSS: 2.5341 % (at most 3), 16 mV at u_fifo.g_ram[15].u_ram.u_macro
   PASS  rtl          7 of 7 items passed
   PASS  clocks       27 of 27 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          32 of 32 items passed
   figures: synth_cells=70494 power_mw=306.82 setup_slack_ns=0.028819
            hold_slack_ns=0.013729 wire_length_um=1.4062e+06
   SIGNOFF PASS txls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack by mode and corner
------------------------

======= ====== =========== ==========
mode    corner setup (ps)  hold (ps)
======= ====== =========== ==========
func    SS     +28.8       +37.3
func    TT     +199.6      +23.8
func    FF     +289.9      +13.7
shift   SS     +81.8       +37.3
shift   TT     +243.9      +23.8
shift   FF     +332.9      +13.7
capture SS     +28.8       +37.3
capture TT     +199.6      +23.8
capture FF     +289.9      +13.7
======= ====== =========== ==========

The worst setup path runs from a lane scrambler's LFSR to the gearbox in
lane 10. Setup lost 21 ps against signoff-1 (+49.8 ps), within the spread of
a rebuilt placement. The worst hold end is a scan input at FF.

Against signoff-1
-----------------

=================== ============== ==============
item                signoff-1      signoff-2
=================== ============== ==============
crossings           18 of 20       20 of 20
port buffers        37 missing     0 missing
IR drop VDD / VSS   5.17% / 6.91%  2.64% / 2.53%
mutants             24 / 17        28 / 18
setup / hold slack  +49.8 / +5.9   +28.8 / +13.7
verdict             FAIL           PASS
=================== ============== ==============

Coverage over all runs is 99.3% of lines and 99.1% of branches. The four
lines left are the clock controller's exits from its functional wait and its
capture wait when test_mode changes during the wait (test mode entered or left before the wait ends), which no run does.

The project's own checks ran on the same layout and passed: clock trees
(insertion at most 321.5 ps, controller at most 49.0 ps, skew at most
28.6 ps, tests/check_clocks.py), SLVT 6.9% of logic cells, lane latency at
most 6 stages, the scan flush of all 32 chains, the four-state run on RTL and
netlist, and the floorplan and flow checks.
