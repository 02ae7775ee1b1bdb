power-5: power of the final layout of release 2.0 by window
=============================================================

``make power-windows POWER_CONFIG=signoff/txls_r2.toml POWER_OUT=build/signoff/p20
POWER_WINDOWS="x8 x4 stalled"`` ran the sign-off's power check on the final
layout of release 2.0 with the port fixes (final DEF 858ebf40..., flow of
d5ae917) for the three windows beside the sign-off's own, each followed by
``make power-breakdown``, from 07:05 to 07:29 UTC beside ci-13 and
margins-4. The x16 figure is that of signoff-13. Every breakdown added up to
its run's figure with no residue.

============ ============= ================= ============= ============
window       release 1.2   2.0, a4c2ed6      2.0, final    change
                           (power-3)                       against 1.2
============ ============= ================= ============= ============
x16          306.89 mW     281.09 mW         280.73 mW     -26.16 mW
x8           255.53 mW     198.36 mW         198.58 mW     -56.95 mW
x4           246.37 mW     173.62 mW         173.91 mW     -72.46 mW
FLIT stalled 245.86 mW     122.56 mW         123.03 mW     -122.83 mW
============ ============= ================= ============= ============

The windows other than x16 have no target. The narrower windows draw 0.2 to
0.5 mW more than on the layout of a4c2ed6, and x16 0.36 mW less.
