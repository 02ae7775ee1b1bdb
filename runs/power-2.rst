power-2: power of release 2.0
=============================

The power of the final layout of release 2.0 (commit a805263, final DEF
SHA-256 27da1419...) was counted by the sign-off itself in the whole
sign-off run signoff-9, on the sign-off's own window (the workload run from
2,000 to 6,500 ns, func mode, SS), and split by group and type with
flow/power_breakdown.py, as runs/power-1.rst did for release 1.2. The three
other windows of release 1.2 (signoff/power) were run with ``make
power-windows POWER_CONFIG=signoff/txls_r2.toml POWER_OUT=build/signoff/p20
POWER_WINDOWS="x8 x4 stalled"`` on the build of the closure run (run 6 of
r2-close-1), whose final DEF is the same file, each window in its own
sign-off folder (7 to 8 minutes each). The configurations of those windows,
signoff/power/txls_r2_x8.toml, txls_r2_x4.toml and txls_r2_stalled.toml, are
written by flow/power_config.py.

.. code-block:: text

   PASS  power        5 of 5 items passed
   figures: ... power_mw=284.33 ...

.. code-block:: text

   Power of release 2.0 on the sign-off's window (mW, SS, signoff-9)

   =========================== ========= ========== ========== ========== ========== ==========
   group                       instances   internal  switching    leakage      fixed      total
   =========================== ========= ========== ========== ========== ========== ==========
   macro clock pins                   20      96.50       0.00       0.00       0.00      96.50
   macro other pins                   20       0.25       1.28       2.58       0.00       4.11
   macro fixed figure                 20       0.00       0.00       0.00      96.00      96.00
   clock buffers and inverters       913       6.09       5.36       0.23       0.00      11.68
   clock gates                        98       0.23       0.11       0.02       0.00       0.36
   other clock cells                   3       0.01       0.01       0.00       0.00       0.02
   register clock pins             16524      13.56       0.00       0.00       0.00      13.56
   register data                   16524       8.61       4.59       0.08       0.00      13.28
   logic buffers and inverters     37593       6.05      20.27       0.20       0.00      26.51
   logic gates                     42263       9.65      12.38       0.29       0.00      22.32
   =========================== ========= ========== ========== ========== ========== ==========
   all                                       140.94      44.00       3.39      96.00     284.33
   =========================== ========= ========== ========== ========== ========== ==========

   leakage by threshold (mW): LVT 0.139, RVT 0.129, SLVT 0.542, macro 2.578

Against release 1.2 (runs/power-1.rst) the gates took the macros' clock pins
from 122.66 to 96.50 mW, 26.16 mW, close to the 26.0 mW that the
specification derives for x16 (Power budget). The cells draw 87.72 mW
against 84.07 mW, 3.65 mW more, where the plan needed 8 mW less. The new
gates and enable registers account for little of it (clock gates 0.36
against 0.24 mW). The rest lies in the new layout's clock tree (913 buffers
against 840, +0.94 mW), its logic buffers and inverters (+1.49 mW, with
13,984 hold buffers against 10,361) and its logic gates (+1.16 mW). The
attempts to win it back are in runs/r2-close-1.rst.

========================= ========= ========= =========
group                     1.2       2.0       change
========================= ========= ========= =========
macro clock pins          122.66    96.50     -26.16
macro other pins          4.16      4.11      -0.05
macro fixed figure        96.00     96.00     0
clock buffers             10.74     11.68     +0.94
clock gates, other clock  0.27      0.38      +0.11
register clock pins       13.50     13.56     +0.06
register data             13.36     13.28     -0.08
logic buffers, inverters  25.02     26.51     +1.49
logic gates               21.16     22.32     +1.16
all                       306.89    284.33    -22.56
========================= ========= ========= =========

Windows
-------

============ ===================== =========== =========== ============= ===============================
window       run and window        1.2 (mW)    2.0 (mW)    change        expected (Power budget)
============ ===================== =========== =========== ============= ===============================
x16          workload, 2000-6500   306.89      284.33      -22.56        -26.0 mW of macro clock power
x8           widths 1, 600-1450    255.53      199.49      -56.04        -52.7 mW of macro clock power
x4           widths 1, 5800-6400   246.37      174.51      -71.86        -66.2 mW of macro clock power
FLIT stalled config 8, 8400-12400  245.86      123.47      -122.39       -122.7 mW of macro clock power
============ ===================== =========== =========== ============= ===============================

The macros' clock pins drew 65.50 mW at x8 (1.2: 122.70), 50.00 mW at x4
(122.66) and nothing with the input stalled (122.65). The savings at x8 and
x4 exceed the table's because those windows of the widths run carry input
gaps of about 20%, errors and replays, so the flit side writes in fewer
cycles than full load. With the input stalled no RAM is read or written, as
the specification expects, and the cells draw 24.89 mW:

.. code-block:: text

   Power of release 2.0 with the FLIT input stalled (mW, SS, p20-stalled)

   =========================== ========= ========== ========== ========== ========== ==========
   group                       instances   internal  switching    leakage      fixed      total
   =========================== ========= ========== ========== ========== ========== ==========
   macro clock pins                   20       0.00       0.00       0.00       0.00       0.00
   macro other pins                   20       0.00       0.00       2.58       0.00       2.58
   macro fixed figure                 20       0.00       0.00       0.00      96.00      96.00
   clock buffers and inverters       913       3.02       2.41       0.37       0.00       5.80
   clock gates                        98       0.15       0.04       0.02       0.00       0.21
   other clock cells                   3       0.01       0.01       0.00       0.00       0.02
   register clock pins             16524       6.53       0.00       0.00       0.00       6.53
   register data                   16524       2.46       1.38       0.08       0.00       3.91
   logic buffers and inverters     37593       0.61       2.39       0.32       0.00       3.33
   logic gates                     42263       2.53       2.06       0.50       0.00       5.09
   =========================== ========= ========== ========== ========== ========== ==========
   all                                        15.31       8.30       3.87      96.00     123.47
   =========================== ========= ========== ========== ========== ========== ==========

Not run
-------

The windows were run on the closure build and not in the clean sign-off
clone; the two final DEFs have the same SHA-256. The windows' boundaries
were chosen on the RTL for release 1.2 (runs/power-1.rst) and were not read
again from the netlist run of 2.0. Glitch power is left out, because the
activity comes from a simulation without cell delays.
