power-1: power breakdown of release 1.2
=======================================

The power of release 1.2 was measured again on its released layout (final
DEF SHA-256 648d2280..., read from the main build) before any change of
release 2.0, as review finding P1 asks. ``signoff run signoff/txls_eco2.toml
--only power -j 4 --out build/signoff/p12-x16`` ran on commit 46fc6d6 with the
sign-off's own window (the workload run from 2,000 to 6,500 ns, func mode,
SS). It needs no other group: it extracts the SS parasitics, simulates the
final netlist for the activity and runs the timer's power session, in 8 min
(477 s of wall time, about two cores busy) beside other work on the machine.

.. code-block:: text

   PASS  power        5 of 5 items passed, 474 s
   figures: power_mw=306.89

``make power-breakdown POWER_RUN=build/signoff/p12-x16`` (flow/power_breakdown.py)
splits the sign-off's own per-instance figures (power/instances.tsv) into
groups. Registers and clock cells are those that the sign-off's clock session
names (all registers, and every cell whose output carries a clock). A second
timer session on the same layout, parasitics and activity holds every pin of
each register and macro except its clock (duty kept, no transitions), which
leaves the energy that the clock pins draw (flow/power_clock_pins.tcl,
about 2.5 min). The macros' fixed figure is the locked 12 and 3 mW. The
groups add up to the sign-off's 306.89 mW with no residue, and the types
equal its internal, switching and leakage figures. Given a configuration
without the fixed macro figure, the script stopped on the 96 mW that was
missing (150.37 against 246.37 mW on the x4 run).

.. code-block:: text

   Power of release 1.2 on the sign-off's window (mW, SS, p12-x16)

   =========================== ========= ========== ========== ========== ========== ==========
   group                       instances   internal  switching    leakage      fixed      total
   =========================== ========= ========== ========== ========== ========== ==========
   macro clock pins                   20     122.66       0.00       0.00       0.00     122.66
   macro other pins                   20       0.25       1.33       2.58       0.00       4.16
   macro fixed figure                 20       0.00       0.00       0.00      96.00      96.00
   clock buffers and inverters       840       5.15       5.37       0.21       0.00      10.74
   clock gates                        62       0.15       0.08       0.01       0.00       0.24
   other clock cells                   3       0.01       0.02       0.00       0.00       0.03
   register clock pins             16491      13.50       0.00       0.00       0.00      13.50
   register data                   16491       8.59       4.70       0.07       0.00      13.36
   logic buffers and inverters     35286       5.26      19.60       0.17       0.00      25.02
   logic gates                     41375       9.32      11.57       0.28       0.00      21.16
   =========================== ========= ========== ========== ========== ========== ==========
   all                                       164.89      42.67       3.32      96.00     306.89
   =========================== ========= ========== ========== ========== ========== ==========

   leakage by threshold (mW): LVT 0.126, RVT 0.123, SLVT 0.497, macro 2.578

The macros draw 222.82 mW and the cells 84.07 mW. The specification's
breakdown, from an earlier layout, gave 222.9 and 84.6 mW. The macros' clock
pins draw 122.66 mW, the figure that the specification derives (Power and
drop) from 2.69 pJ a cycle on every clock pin. Register data counts each
register's internal power outside its clock pin and the switching of the net
that it drives. The switching of the clock nets is counted with the clock
buffers that drive them.

Other windows
-------------

Three more windows ran as configurations of their own
(signoff/power/txls_eco2_x8.toml, _x4 and _stalled, written from
signoff/txls_eco2.toml by ``make power-configs``), which differ from the
sign-off's only in the name and the [power] workload and window. The windows
were found in the locked testbench's own runs on the RTL with ``+trace``,
which prints every FLIT and lane activation. Both x8 and x4 come from the
``widths`` run, whose traffic has 20% input gaps, injected errors and replays,
and a SKP interval drawn from 16 to 64 (256 in the sign-off's window). The
stalled window is the wait for a REPLAY_TIMEOUT of 4096 in the ``config``
run, in which no TLP or DLP data is offered, no ACK arrives, and the lanes
send IDLE FLITs at x16 with a SKP every 27 FLIT times. apb_clk is held for
that whole wait. The sign-off compares each clock's period over the whole
run, so it does not see the hold, and it accepts the widths run's flit_clk
of 0.99976 ns (within its 1%).

============ ======================= ============= ========= ======== ======== ===========
window       run, ns                 folder        total mW  macros   cells    power check
============ ======================= ============= ========= ======== ======== ===========
x16          workload, 2000 to 6500  p12-x16       306.89    222.82   84.07    544 s
x8           widths, 600 to 1450     p12-x8        255.53    223.14   32.39    496 s
x4           widths, 5800 to 6400    p12-x4        246.37    222.11   24.26    517 s
stalled      config, 8400 to 12400   p12-stalled   245.86    221.23   24.63    598 s
============ ======================= ============= ========= ======== ======== ===========

The times are those of the runs whose folders hold the figures, on a shared
machine with four cores allowed (two for stalled). The first runs of x8 and
stalled, two at a time on two cores each, took 678 and 684 s and gave the
same totals.

.. code-block:: text

   Cells by group and window (mW, SS)

   =========================== ======= ======= ======= =======
   group                       x16     x8      x4      stalled
   =========================== ======= ======= ======= =======
   clock buffers and inverters 10.74   7.00    6.66    5.96
   clock gates and other       0.27    0.25    0.25    0.20
   register clock pins         13.50   8.08    7.73    6.46
   register data               13.36   5.21    2.96    3.91
   logic buffers and inverters 25.02   6.52    3.48    3.23
   logic gates                 21.16   5.33    3.17    4.88
   cell leakage (in the above) 0.75    1.02    1.04    1.23
   =========================== ======= ======= ======= =======

The macros draw the same 221 to 223 mW in every window, because every macro
clock pin toggles in every cycle. The x8 and x4 windows are short (850 and
600 ns) and have more SKP ordered sets than the sign-off's, so they are
figures of this workload and not a rate per FLIT.

Where the cells can give 8 mW
-----------------------------

Leakage is small at SS: 0.75 mW in all cells on the sign-off's window, 0.50
mW of it in the SLVT cells, so threshold recovery can save well under 1 mW
of leakage. Its gain, if any, must come from the lower internal energy and
pin capacitance of the cells that it changes.

The clock buffers and the register clock pins together draw 24.24 mW. In the
stalled window, where the enabled clock gates seldom open, they still draw
12.42 mW, the part of the trees and registers that runs in every cycle. The
clock buffers' 10.74 mW is split evenly between their own internal power and
the clock nets, so a tree with fewer buffers within the skew limit, and
sinks clustered under their gates, act on both halves.

Registers that load the value that they already hold spend 7.20 mW of the
13.50 mW at their clock pins, but nearly all of it is in data registers whose
new word equals the old one by chance. Only 0.62 mW is spent in the 633
registers that change in fewer than one of four clock cycles. Enables on
registers that reload the same value are therefore worth little on the x16
window (2.44 to 5.28 mW in the other windows).

The largest pool is the logic: 46.18 mW, of which 25.02 mW is in buffers and
inverters and mostly in the switching of the nets that they drive (19.60
mW), the long buses that cross the block from the macros to the lanes. Size
recovery on those buffers and on the logic gates (21.16 mW) is the second
source after the clock tree.

Not run and not checked
-----------------------

- The breakdown of the clock pins rests on a second timer session, not on
  the sign-off's own, and on the cell pin names CLK, clk, rclk and wclk. Its
  macro figure equals the plan's, and the groups add up to the sign-off's
  total in every window, but no other check compares it.
- The register figure for cycles that load the held value counts output
  transitions against clock edges, so a register that changes twice in one
  cycle through a glitch is not seen (the simulation has no delays).
- The windows were chosen on the RTL. The netlist run that the sign-off
  simulates has the same clocks and seeds, and its workload times equalled
  the RTL's, but the x8, x4 and stalled boundaries were not read from the
  netlist run.
- No layout picture is given, because no layout was made. runs/signoff.csv
  holds the figures of whole sign-off runs written by ``--record``, so these
  runs have no row there.
- ``make -n power-windows`` was started to show the commands, and ran them,
  because the recipe holds ``$(MAKE)``. It repeated the x16, x8 and x4 runs
  into the same folders with the same figures (544, 496 and 516 s) and was
  stopped during the stalled run, which was then run again. The breakdowns
  above come from those folders.
