signoff-1: first whole sign-off run
===================================

The first whole ``signoff run signoff/txls.toml`` ran on the routed layout of
commit c834696 (the flow is unchanged up to 3a706cb), rebuilt to GDS from the
cached stages. It took 31 minutes and ended in SIGNOFF FAIL with 24 checks
passed, four failed (crossings, electrical, ir, record) and mutants open.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       27 of 27 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  routing      6 of 6 items passed
   FAIL  crossings    18 of 20 items passed
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 37 ports meet logic with no buffer or pad between:
         scan_in[20], scan_in[3], scan_in[5], scan_in[7], scan_in[8] and 32 more
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.171 % (at most 3), 32.6 mV at u_fifo.g_ram[15].u_ram.u_macro
         fail drop/VSS: 6.9119 % (at most 3), 43.5 mV at u_fifo.g_ram[8].u_ram.u_macro
   OPEN  mutants      1 of 2 items passed (24 of 30, bar 26)
   ERROR record       runs/signoff.csv has no row for txls
   figures: power_mw=307.43 setup_slack_ns=0.049764 hold_slack_ns=0.005872

Timing, clocks, DRC, LVS and routing passed at the first attempt. Setup slack
was +49.8 ps and hold slack +5.9 ps over all modes and corners, port skew at
most 11.2 ps (flit_clk, limit 50 ps) and clock slew at most 32.1 ps.

Causes and fixes
----------------

Crossings. The shift side's status is the AND of its shift_enable register
and test_mode, so no register is named shift_on. The crossing entry now names
shift_enable.

Port buffers. The flow buffers its ports before global placement, when the
scan ports are still open, and it skips ports under case analysis. The scan
stitching hook now puts a dont_touch buffer on every scan_in, scan_out,
scan_en and test_mode port after the chains are joined (66 ports).

IR drop. The sign-off counts 307.4 mW at SS, of which 222.9 mW are macros,
against the 96 mW that the specification counts for them. The locked
macro_mw figures (12 and 3 mW) are added to the macros' own Liberty power,
which gives each staging RAM about 10.3 mW instead of 3 mW. The sixteen
staging RAMs then draw about 165 mW in a strip of 184 x 28 um along the
south edge, and the worst drop of both rails lies on them. Cells next to them
drop 3.9% on VDD, the rest of the core about 1.3% on average. The lock's
count stands in signoff/pending (lock_macro_power), and the bump map was
reworked for it (doc/plan.rst, Power and drop, and runs/signoff-2.rst).

Record. The sign-off keeps its figures in runs/signoff.csv, which only a run
with ``--record`` writes.
