margins-4: slack by path class on the final layout of release 2.0 with the port fixes
=====================================================================================

``make margins`` ran on the final layout of release 2.0 (final DEF
858ebf40..., flow of d5ae917) with the SS and FF parasitics and the report
of signoff-13, beside the landing check of ci-13, in about 15 minutes. It
times each path class in OpenROAD, one session a mode and corner, setup at SS
and hold at FF (runs/margins.rst). The table below is the class table that
flow/margins.py wrote, shift-mode scan paths aside.

The least setup margin is the FEC tree from the assembler's output register
(+57.6 ps, u_assembler.out_data[378] to u_fec.weighted_q[2][1]), which is the
sign-off's worst path, then the dword packer (+58.8 ps) and the CRC (+61.1
ps). Every class keeps more than the 4% of its period that the recovery rules
of release 2.0 ask (25 ps on lane_clk, 40 ps on flit_clk). The flit inputs
class now ends at the assembler's count of sequenced transfers
(flit_dlp_data[15] to u_assembler.taken_seq[9], +87.6 ps of the 400 ps
budget). The gating checks of the macro clock gates keep at least +299.5 ps.

.. code-block:: text

   class                          setup func  setup shift  setup capture  hold func  hold shift  hold capture
   =============================  ==========  ===========  =============  =========  ==========  ============
   staging read address           +111.4      no path      +111.4         +22.7      no path     +22.7
   staging macro read             +263.4      no path      +263.4         +172.7     no path     +172.7
   read register to transit       +312.4      no path      +312.4         +15.1      no path     +15.1
   crossbar to gearbox            +68.8       no path      +68.8          +15.3      no path     +15.3
   scrambler to gearbox           +84.6       +4328.7      +84.6          +14.9      +14.9       +14.9
   gearbox to output register     +97.6       +4364.9      +97.6          +14.5      +15.7       +14.5
   lane read control              +96.4       +9191.4      +96.4          +16.2      +17.3       +16.2
   lane outputs (280 ps)          +121.2      +4474.2      +121.2         +49.1      +38.5       +49.1
   flit inputs (400 ps)           +87.6       +4252.2      +87.6          +15.8      +16.6       +15.8
   ack inputs (500 ps)            +237.8      +4502.4      +237.8         +22.2      +19.2       +22.2
   flit outputs (400 ps)          +163.5      +4368.9      +272.7         +57.7      +60.4       +57.7
   dword packer                   +58.8       +8866.3      +58.8          +14.0      +50.9       +14.0
   CRC                            +61.1       +9189.5      +61.1          +14.7      +54.9       +14.7
   FEC                            +57.6       +9087.8      +57.6          +15.1      +19.4       +15.1
   replay macro write             +246.9      no path      +246.9         +22.2      no path     +22.2
   replay macro read              +150.1      no path      +150.1         +181.0     no path     +181.0
   replay control                 +99.8       +4502.4      +99.8          +16.1      +16.1       +16.1
   staging macro write            +96.3       no path      +96.3          +19.4      no path     +19.4
   staging read clock gates       +299.5      +9394.5      +299.5         +67.6      +67.6       +67.6
   staging write clock gates      +695.4      +9425.4      +695.4         +69.9      +69.9       +69.9
   replay clock gates             +666.0      +9396.0      +666.0         +85.3      +85.3       +85.3
   other clock-gate enables       +108.7      +4314.6      +108.7         +66.9      +64.0       +66.9
   lane pulse window              +271.4      no path      +271.4         +144.6     no path     +144.6
   flit pulse window              +459.0      no path      +459.0         +227.8     no path     +227.8
   lane shift-side gate           no path     +9130.7      no path        no path    +247.3      no path
   flit shift-side gate           no path     +9145.4      no path        no path    +241.9      no path
   crossing flit_clk to lane_clk  +436.6      no path      +436.6         no path    no path     no path
   crossing lane_clk to flit_clk  +432.8      no path      +432.8         no path    no path     no path
   crossing apb_clk to lane_clk   +406.4      no path      no path        no path    no path     no path
   crossing lane_clk to apb_clk   +458.2      no path      no path        no path    no path     no path
   crossing apb_clk to flit_clk   +598.7      no path      no path        no path    no path     no path
   crossing flit_clk to apb_clk   +807.7      no path      no path        no path    no path     no path
   crossing scan_clk to lane_clk  no path     +250.5       +250.5         no path    no path     no path
   crossing lane_clk to scan_clk  no path     +438.9       +438.9         no path    no path     no path
   crossing scan_clk to flit_clk  no path     +701.1       +598.7         no path    no path     no path
   crossing flit_clk to scan_clk  no path     +818.2       +807.7         no path    no path     no path
   lane_rst_n bound               +295.3      no path      +3809.2        no path    no path     no path
   flit_rst_n bound               +804.3      no path      +3774.7        no path    no path     no path
   apb_rst_n bound                +9762.0     no path      +3957.5        no path    no path     no path
   lane tree registers            +68.8       +9178.1      +68.8          +14.4      +14.9       +14.4
   flit tree registers            +57.6       +8806.3      +57.6          +14.0      +16.1       +14.0
   scan inputs                    no path     +4350.4      no path        no path    +16.3       no path
   scan outputs                   no path     +4328.7      no path        no path    +63.2       no path
   =============================  ==========  ===========  =============  =========  ==========  ============
   
