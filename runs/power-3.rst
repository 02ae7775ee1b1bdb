power-3: power of the final layout of release 2.0
=================================================

The power of the final layout of release 2.0 (commit a4c2ed6, final DEF
SHA-256 11a57c1b...) was counted by the sign-off in its whole run signoff-10,
on its own window (the workload run from 2,000 to 6,500 ns, func mode, SS),
and split by group and type with flow/power_breakdown.py as runs/power-1.rst
and runs/power-2.rst did. The breakdown now counts the kit's hold buffers
(HB1xp67 to HB4xp67), which release 2.0 uses, with the buffers; the earlier
layouts have none, so their tables are unchanged by that. The other three
windows ran as configurations of their own (signoff/power/txls_r2_x8.toml,
_x4 and _stalled) with ``signoff run ... --only power -j 2``, each in its own
folder, on the same build, one after the other, the first two beside the
last stage of the whole sign-off run.

.. code-block:: text

   PASS  power        5 of 5 items passed
   figures: ... power_mw=281.09 ...

.. code-block:: text

   Power of release 2.0 on the sign-off's window (mW, SS, signoff-10)

   =========================== ========= ========== ========== ========== ========== ==========
   group                       instances   internal  switching    leakage      fixed      total
   =========================== ========= ========== ========== ========== ========== ==========
   macro clock pins                   20      96.50       0.00       0.00       0.00      96.50
   macro other pins                   20       0.25       1.44       2.58       0.00       4.27
   macro fixed figure                 20       0.00       0.00       0.00      96.00      96.00
   clock buffers and inverters       805       5.15       5.32       0.20       0.00      10.67
   clock gates                        98       0.22       0.10       0.02       0.00       0.34
   other clock cells                   3       0.01       0.01       0.00       0.00       0.02
   register clock pins             16524      13.51       0.00       0.00       0.00      13.51
   register data                   16524       8.60       4.48       0.07       0.00      13.15
   logic buffers and inverters     39924       4.11      21.09       0.12       0.00      25.32
   logic gates                     41947       9.33      11.72       0.26       0.00      21.31
   =========================== ========= ========== ========== ========== ========== ==========
   all                                       137.68      44.16       3.25      96.00     281.09
   =========================== ========= ========== ========== ========== ========== ==========

   leakage by threshold (mW): LVT 0.133, RVT 0.121, SLVT 0.416, macro 2.578

========================= ========= ========= ========= =========
group                     1.2       2.0 first 2.0 final change
                                    (a805263) (a4c2ed6) from 1.2
========================= ========= ========= ========= =========
macro clock pins          122.66    96.50     96.50     -26.16
macro other pins          4.16      4.11      4.27      +0.11
macro fixed figure        96.00     96.00     96.00     0
clock buffers             10.74     11.68     10.67     -0.07
clock gates, other clock  0.27      0.38      0.36      +0.09
register clock pins       13.50     13.56     13.51     +0.01
register data             13.36     13.28     13.15     -0.21
logic buffers, inverters  25.02     26.51     25.32     +0.30
logic gates               21.16     22.32     21.31     +0.15
all                       306.89    284.33    281.09    -25.80
========================= ========= ========= ========= =========

The cells draw 84.32 mW (1.2: 84.07 mW, first layout of 2.0: 87.72 mW).
The 10,632 hold buffers draw 2.33 mW against the 4.35 mW of the 12,280 of the
first layout, and the clock tree came out with 805 buffers against 913; the
repairs that the layout needed took the rest back (runs/r2-close-2.rst).

Windows
-------

============ ===================== =========== =========== =========== ==========
window       run and window        1.2 (mW)    2.0 first   2.0 final   change
                                               (a805263)   (a4c2ed6)   from 1.2
============ ===================== =========== =========== =========== ==========
x16          workload, 2000-6500   306.89      284.33      281.09      -25.80
x8           widths 1, 600-1450    255.53      199.49      198.36      -57.17
x4           widths 1, 5800-6400   246.37      174.51      173.62      -72.75
FLIT stalled config 8, 8400-12400  245.86      123.47      122.56      -123.30
============ ===================== =========== =========== =========== ==========

The macros' clock pins draw what they drew on the first layout of 2.0 in
every window (65.50 mW at x8, 50.00 at x4 and nothing with the input
stalled, by the same breakdown of each window's run), so the windows moved
with the cells alone.

Not run
-------

Glitch power is left out, because the activity comes from a simulation
without cell delays. The windows' boundaries are those chosen on the RTL of
release 1.2 (runs/power-1.rst).

