recover-1: threshold recovery tried on release 1.2
==================================================

Release 2.0 must save at least 8 mW in the cells (design review P1 and P6),
and threshold and size recovery is one of the changes named for it. Before
the layout of 2.0 exists, ``make recover`` (flow/recover.tcl) was tried on a
copy of the final DEF of release 1.2 (SHA-256 648d2280...) with the SS and FF
parasitics of sign-off run signoff-7. Each cell outside the port paths and
the clock network is moved to its RVT twin, or failing that to LVT, where
every setup path keeps 4% of its period at SS in func and capture modes
(25 ps on lane_clk, 40 ps on flit_clk), shift mode still closes, hold holds
at SS and FF, and the kit's slew and load limits hold. The twins share their
footprint and pins and differ only in the threshold layer, so routing and
parasitics stay. The power and slack below are the sign-off's own, from a
scratch configuration that differs from signoff/txls_eco2.toml only in its
name, the DEF and the absence of the bench faults and the frozen table.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-7)
     - trial 1
     - trial 2
   * - cells moved
     - 0
     - 7,747 (4,776 LVT to RVT, 1,084 SLVT to RVT, 1,887 SLVT to LVT)
     - 7,897 (4,724 LVT to RVT, 1,078 SLVT to RVT, 2,095 SLVT to LVT)
   * - power on the workload window at SS
     - 306.89 mW
     - 305.89 mW (internal -0.81, leakage -0.17, switching -0.05)
     - 305.91 mW (internal -0.77, leakage -0.16, switching -0.05)
   * - setup slack at SS
     - +28.8 ps
     - -5.1 ps (func and capture)
     - +25.0 ps (func and capture, lane 10's scrambler into the gearbox)
   * - hold slack
     - +13.7 ps
     - -9.3 ps (shift, TT)
     - +13.7 ps (FF), +23.7 ps at TT
   * - sign-off runs
     - signoff-7
     - build/signoff/recover-power-1, recover-slack-1
     - build/signoff/recover-power-2, recover-slack-2

Trial 2 is the committed script. ``make recover`` took 17 minutes 27 seconds
(seven sessions, four threads) and the sign-off's power and slack runs 7 min
41 s and 15 min 24 s, two cores each. The slack check passed in all 60 items.
The least setup slack is +25.0 ps on lane_clk, the 4% that recovery keeps, and the only flit_clk path under 40 ps is the CRC path that
release 1.2 already left at +37.3 ps, now +37.0 ps. No moved cell lies on it,
so the 0.3 ps come from a neighbouring change (the script leaves a failing
path without a moved cell alone). The written DEF differs from the start only
in 7,897 component masters and its header line: pins, nets and special nets
are equal. ``make port-arrivals`` on it gave every mean of
runs/port-arrivals-1.2.tsv to 0.1 ps, and the comparison passed.

.. code-block:: text

   recover: func SS (proposal)
   candidates 18040, clock_cells 923, port_cells 8840
   pass  slack ps   to  tried   slew        reverted  rounds  failing  old      moved
   pass  100        R   2573    28          154       7       1        1        2391
   pass  50         R   10258   0           5385      90      1        1        7264
   pass  25         R   4232    0           4569      81      1        1        6927
   pass  10         R   799     0           1146      41      1        1        6580
   pass  5          R   109     0           185       18      1        1        6504
   pass  25         L   3837    0           2386      50      1        1        7955
   pass  5          L   2387    0           2445      48      1        1        7897
   capture SS, shift SS, func FF, capture FF, shift FF, func SS: nothing reverted

The moved cells are mostly inverters, XOR gates and AO32 gates (1,953
INVx1, 1,028 XOR2x2, 769 XOR2x1, 728 INVx2, 534 AO32x1) and 17 registers.
A pass tries every candidate whose setup slack before any move, beyond the
4%, is at least its figure. The failing path left after each pass is the
CRC path, which fails the 4% before any move.

Trial 1
-------

Trial 1 took 7 min 27 s for power and 15 min 44 s for slack. It moved 7,747 cells, mostly inverters, XOR gates and AO32 gates of the
data paths (1,835 INVx1, 1,008 XOR2x2, 729 INVx2, 713 XOR2x1, 467 AO32x1),
and saved 1.0 mW, 0.99 mW of it in the moved cells. Its slack run failed
twice. The read pointer of the staging FIFO into flit_ready missed setup by
5.1 ps at SS in func and capture, because the revert of a failing path did
not look at the register that launched it: the path's first point is the
register's output, so its clock-to-output delay was never weighed. Shift
mode missed hold by up to 9.3 ps at TT from the flit sender's synchronizer
inputs, with no moved cell on the path: 13 buffers of the scan_clk tree had
moved to RVT and made the APB clock 54 ps later. In func mode scan_clk is
held at 0, so the timer did not see that tree as a clock network.

Trial 2 runs with three changes: a moved register at either end of a
failing path is reverted first; the clock network is traced back from every
clock pin of a register, clock gate or macro, whatever the mode; and every
session reverts the capture register of a failing hold path, at SS and FF.

Earlier runs of the script, stopped before a layout was written, showed
three more faults. Fill, decap and tap cells were counted as candidates
(22,642 of 28,594 moves), and are now left out since they have no output.
28 nets went over the kit's 320 ps slew limit, which now reverts the driver.
Reverting every moved cell on a failing path left fewer cells moved than
reverting the one with the longest stage delay (5,950 against 7,747 in func
mode at SS), which trial 1 used.

What this leaves for release 2.0
--------------------------------

Threshold recovery alone gives about 1 mW, because the data cells at LVT
and SLVT draw little. Of the 84 mW in the cells of release 1.2 (signoff-7,
by instance), SLVT cells draw 19.4 mW and LVT cells 12.3 mW, and 10.7 mW of
the SLVT share is the 854 clock buffers of the fast trees, which recovery
leaves alone because the port-register arrivals must stay within 10 ps of
release 1.2's (runs/port-arrivals-1.rst). The registers (16,244 SDFHx1, 26.5
mW) are RVT already. The larger savings are therefore in the clock tree of
2.0 (fewer buffers, and LVT or RVT buffers where insertion delay allows),
register enables and downsizing, not in threshold swaps.

Not done and not checked
------------------------

- Downsizing was not tried. No smaller cell of the kit shares a footprint
  with a larger one (INVxp33 and INVxp67 aside), so downsizing on a routed
  layout needs legalization and new routing. In a full-layer revision it
  belongs before routing, for example repair_timing -recover_power after the
  clock tree, which was not tried either.
- The script checks hold at SS and FF and the sign-off also at TT. Trial 2's
  TT hold rests on the sign-off run alone.
- The electrical, clocks and routing checks of the sign-off were not run on
  either trial. The threshold layer of a moved cell changes beside its
  neighbours, which the DRC deck was not run on.
