margins-2: slack by path class on release 1.2
=============================================

``make margins`` ran on the fixed layout of release 1.2 in the build of
signoff-7 (clean clone of a88411a), with that run's SS and FF parasitics and
report (``make eco2-margins`` names the same inputs), in 14 minutes beside the
release run release-3. It times each path class in OpenROAD, one session a
mode and corner, setup at SS and hold at FF, as runs/margins.rst describes.
The target was last run on release 1.0; it was not run on release 1.1
(review finding W2).

The classes that set the block's margin are those of release 1.0, at the
same figures. The least setup margin is still lane 10's scrambler LFSR into
the gearbox key register (+28.8 ps, 1% wire), then the CRC tree from the
assembler's output register (+37.3 ps) and the crossbar into lane 0's beat
register (+61.2 ps). Port budgets keep more than 100 ps of setup, and hold at
FF lies between +13.7 and +17.5 ps on the register classes. The worst of
all paths equals the sign-off's in func and capture.

Against release 1.0 (runs/margins.rst) most other figures moved by under
2 ps, where the ECO of release 1.1 added cells and spares. The larger moves
are the crossing from apb_clk to flit_clk (+795.9 to +603.6 ps, now the clear
sender's data into ACKNAK_ERROR, which release 1.1 added), the capture-mode
bound of apb_rst_n (+3988.0 to +3893.7 ps) and some shift-mode hold figures
at ports and gate enables (by up to 4.6 ps, higher). No release 1.1 figures
exist to compare with, so what the fix of release 1.2 moved on its own is
not separated here; it changes only the APB paths through eco_087173.

.. code-block:: text

   Worst slack (ps) by class, setup at SS and hold at FF

   =============================  ==========  ===========  =============  =========  ==========  ============
   class                          setup func  setup shift  setup capture  hold func  hold shift  hold capture
   =============================  ==========  ===========  =============  =========  ==========  ============
   staging read address           +83.0       +9178.0      +83.0          +16.8      +16.8       +16.8
   staging macro read             +267.9      no path      +267.9         +172.0     no path     +172.0
   read register to transit       +254.2      no path      +254.2         +15.9      no path     +15.9
   crossbar to gearbox            +61.2       no path      +61.2          +17.5      no path     +17.5
   scrambler to gearbox           +28.8       +9135.2      +28.8          +15.7      +15.7       +15.7
   gearbox to output register     +94.9       +4356.8      +94.9          +13.7      +15.6       +13.7
   lane read control              +74.0       +9173.7      +74.0          +14.5      +15.3       +14.5
   lane outputs (280 ps)          +117.1      +4489.4      +117.1         +46.3      +43.3       +46.3
   flit inputs (400 ps)           +107.3      +4343.6      +107.3         +15.3      +29.5       +15.3
   ack inputs (500 ps)            +239.6      +4463.3      +239.6         +27.1      +31.1       +27.1
   flit outputs (400 ps)          +176.4      +4312.7      +176.4         +67.3      +63.3       +67.3
   dword packer                   +78.6       +8808.6      +78.6          +13.8      +16.7       +13.8
   CRC                            +37.3       +9171.6      +37.3          +14.9      +20.0       +14.9
   FEC                            +52.2       +9266.2      +52.2          +15.4      +24.5       +15.4
   replay macro write             +274.5      +9004.5      +274.5         +20.8      +53.8       +20.8
   replay macro read              +184.5      no path      +184.5         +171.9     no path     +171.9
   replay control                 +61.5       +4463.3      +61.5          +15.9      +16.1       +15.9
   staging macro write            +236.2      +8966.2      +236.2         +26.3      +28.2       +26.3
   other clock-gate enables       +78.6       +4343.6      +78.6          +65.9      +70.0       +65.9
   lane pulse window              +245.6      no path      +245.6         +150.9     no path     +150.9
   flit pulse window              +469.2      no path      +469.2         +228.5     no path     +228.5
   lane shift-side gate           no path     +9123.0      no path        no path    +250.2      no path
   flit shift-side gate           no path     +9118.0      no path        no path    +262.0      no path
   crossing flit_clk to lane_clk  +444.9      no path      +444.9         no path    no path     no path
   crossing lane_clk to flit_clk  +445.6      no path      +445.6         no path    no path     no path
   crossing apb_clk to lane_clk   +408.7      no path      no path        no path    no path     no path
   crossing lane_clk to apb_clk   +445.9      no path      no path        no path    no path     no path
   crossing apb_clk to flit_clk   +603.6      no path      no path        no path    no path     no path
   crossing flit_clk to apb_clk   +809.1      no path      no path        no path    no path     no path
   crossing scan_clk to lane_clk  no path     +262.0       +262.0         no path    no path     no path
   crossing lane_clk to scan_clk  no path     +437.2       +437.2         no path    no path     no path
   crossing scan_clk to flit_clk  no path     +710.8       +603.6         no path    no path     no path
   crossing flit_clk to scan_clk  no path     +789.7       +789.7         no path    no path     no path
   lane_rst_n bound               +313.2      no path      +3861.1        no path    no path     no path
   flit_rst_n bound               +806.0      no path      +3803.3        no path    no path     no path
   apb_rst_n bound                +9806.9     no path      +3893.7        no path    no path     no path
   lane tree registers            +28.8       +9135.2      +28.8          +13.7      +15.1       +13.7
   flit tree registers            +37.3       +8791.5      +37.3          +13.8      +16.1       +13.8
   scan inputs                    no path     +4326.3      no path        no path    +24.4       no path
   scan outputs                   no path     +4356.8      no path        no path    +83.8       no path
   =============================  ==========  ===========  =============  =========  ==========  ============

   Worst of all paths (ps)

   =======  ========  ========  ==========  =======  ========  ==========
   mode     setup SS  sign-off  difference  hold FF  sign-off  difference
   =======  ========  ========  ==========  =======  ========  ==========
   func     +28.8     +28.8     +0.0        +13.7    +13.7     +0.0
   shift    +81.2     +81.2     +0.0        +14.1    +13.7     +0.4
   capture  +28.8     +28.8     +0.0        +13.7    +13.7     +0.0
   =======  ========  ========  ==========  =======  ========  ==========

The path classes name no APB class, so the fix's paths were timed by hand
in OpenROAD on the same inputs (func mode, ``report_checks -through
spare_1_nand_7/Y``). The worst setup path at SS runs from apb_pwdata[14]
through spare_1_nor_4 and spare_1_nand_7 to the clear sender's pending[1]
with +3959.0 ps of slack, and the worst hold path at FF from apb_pwdata[11]
to apb_pslverr with +147.6 ps. That hand timing is no part of the target.
