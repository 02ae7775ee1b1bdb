margins-3: slack by path class on release 2.0
=============================================

``make margins`` ran on the final layout of release 2.0 in the build of
signoff-9 (clean clone, commit a805263 plus later document commits), with
that run's SS and FF parasitics and report, in about 15 minutes beside other
runs. It times each path class in OpenROAD, one session a mode and corner,
setup at SS and hold at FF, as runs/margins.rst describes, and now has three
classes for the enables of the macro clock gates (review finding P4).

The gating checks of the new gates keep wide margins. The worst enable of
the staging read gates arrives with +315.2 ps of setup in func and capture,
from u_fifo.g_ram[10].u_ram.read_clock_enable over 184.2 ps of data path
with 1% wire, because each enable register sits beside its gate. The
staging write gates keep +709.9 ps and the replay gates +660.4 ps, and the
hold of all three lies between +66.0 and +92.1 ps at FF. The logic that
decides the read enable a cycle ahead now sets the lane read control class
(+86.3 ps, into read_clock_enable of RAM 7).

.. code-block:: text

   class                          setup func  setup shift  setup capture  hold func  hold shift  hold capture
   staging read clock gates       +315.2      +9410.2      +315.2         +66.0      +66.0       +66.0
   staging write clock gates      +709.9      +9439.9      +709.9         +67.5      +67.5       +67.5
   replay clock gates             +660.4      +9390.4      +660.4         +92.1      +92.1       +92.1
   CRC                            +33.8       +9127.3      +33.8          +14.8      +19.3       +14.8
   FEC                            +40.5       +9209.7      +40.5          +15.2      +24.6       +15.2
   crossbar to gearbox            +80.6       no path      +80.6          +18.2      no path     +18.2
   scrambler to gearbox           +89.6       +9200.8      +89.6          +15.2      +15.5       +15.2
   staging read address           +119.5      no path      +119.5         +22.0      no path     +22.0
   flit tree registers            +33.8       +8833.2      +33.8          +10.3      +15.2       +10.3

The least setup margin of the block is now the CRC tree from the
assembler's output register (+33.8 ps, u_assembler.out_data[331] to
u_crc.crc[47]), under the 40 ps that the recovery rules of release 2.0 ask
on flit_clk, and then the FEC tree (+40.5 ps). The scrambler to gearbox
class, the worst of release 1.2 at +28.8 ps, keeps +89.6 ps. Port budgets
keep more than 110 ps of setup.

======================== ============ ============
class (setup, func, SS)  release 1.2  release 2.0
======================== ============ ============
scrambler to gearbox     +28.8        +89.6
CRC                      +37.3        +33.8
crossbar to gearbox      +61.2        +80.6
lane outputs (280 ps)    +117.1       +129.6
======================== ============ ============

In shift mode the classes into the RAM pins give no path, because OpenROAD's
timer passes no rising edge through a kit clock gate whose test enable is
held at 1 (runs/rtl-3.rst). Release 1.2 timed the staging read address in
shift mode (+16.8 ps hold); in release 2.0 only the sign-off times those
pins, and its shift-mode slack passed (hold +7.4 ps at FF in all of shift
mode, runs/signoff-9.rst). The whole table is build/margins/margins.rst of
that build.
