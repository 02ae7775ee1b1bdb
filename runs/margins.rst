margins: slack by path class on the signed-off layout
=====================================================

The layout that the whole sign-off run of a clean checkout of commit 04e952e
passed (SIGNOFF PASS) was timed again by path class, so that the margin of
each part of the block can be read and not only the worst figure.
flow/margins.tcl reads the final DEF of that checkout's build, the SS or FF
Liberty of the three threshold flavours with the typical views of both RAMs,
one mode's constraints with their 5% derates (10% on the RAMs), and the
parasitics that the sign-off run extracted for the corner. Each mode and corner
is a session of its own, setup at SS and hold at FF, and each class reports its
worst path with the share of wire delay in it. Classes are found by register
and RAM instance names, by ports, by clock pairs, and for the two tree classes
by following each clock controller's tree down from its clock OR.
flow/margins.py printed the tables below from the six reports. The sessions ran
in OpenROAD, the timer of the sign-off, and its figures match the sign-off's to
0.1 ps in func and capture.
The clean-checkout sign-off of commit 333ff18 (runs/signoff-3.rst) rebuilt
the same final DEF and extracted the same SS and FF parasitics, line for line
after the header, so these figures hold for its layout too.

The least setup margin is on the lane side, and it is logic, not wire. The
worst path of the block runs from lane 10's scrambler LFSR through ten cells of
the keystream parity into the gearbox's key register, at +28.8 ps with 1% of
its delay in wire. A lane_clk 5% faster (0.595 ns) takes 30 ps from every path
that lane_clk launches and captures, and exactly one endpoint then fails, this
one, by 1.2 ps. The crossbar select into lane 0's beat register follows at
+61.1 ps. On the flit side the CRC tree from the assembler's output register is
the tightest class (+37.3 ps, 10% wire). Port budgets keep more than 100 ps,
the crossing bounds more than 260 ps, and setup on the controllers' gate
enables more than 240 ps. Hold at FF lies between +13.7 and +17.5 ps on the
register-to-register classes, where the 10 ps hold uncertainty and the hold
margin of the ECO stage set it, and most worst hold ends are the scan inputs
(SI) of chain hops between neighbouring flops.

The worst path, from a report_checks run by hand in OpenROAD on the inputs of
the capture session at SS:

.. code-block:: text

       Cap    Slew   Delay    Time   Description
             26.66    1.93  253.21 ^ u_striper.g_lane[10].u_scrambler.lfsr[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
      4.96   62.91   88.84  342.05 v u_striper.g_lane[10].u_scrambler.lfsr[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      8.39   97.55   56.89  399.18 ^ _076737_/Y (INVx1_ASAP7_75t_SL)
     10.69  117.14   78.70  479.48 ^ _078147_/Y (AO32x1_ASAP7_75t_SL)
      2.54   48.70   34.72  515.24 v _078148_/Y (INVx1_ASAP7_75t_L)
      7.29   62.80   57.96  573.30 v _078149_/Y (AO22x1_ASAP7_75t_SL)
      1.88   36.47   24.12  597.69 ^ _078150_/Y (INVx1_ASAP7_75t_SL)
      3.58   51.60   50.32  648.13 ^ _078151_/Y (AO32x1_ASAP7_75t_L)
      1.67   27.08   20.89  669.09 v _078152_/Y (INVx1_ASAP7_75t_L)
      2.03   27.57   47.04  716.20 v _078153_/Y (AO32x1_ASAP7_75t_L)
      1.04   20.44   16.15  732.69 ^ _078154_/Y (INVx1_ASAP7_75t_L)
      0.64   21.97   44.46  777.21 ^ _078158_/Y (AO33x2_ASAP7_75t_R)
                            777.27   data arrival time
             20.28    0.56  845.03 ^ u_striper.g_lane[10].u_gearbox.beat_key[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                    -20.00  825.03   clock uncertainty
                     17.18  842.21   clock reconvergence pessimism
                    -36.12  806.09   library setup time
                             28.82   slack (MET)

Slack by class
--------------

Slack is in ps, setup at SS and hold at FF. "No path" means that the mode times
no path of the class. The fast-side gate enables are held low by case analysis
in shift mode and the shift-side gates are shut outside it. In shift mode the
scan flops capture on SI alone, because the Liberty conditions their D checks
on SE low, so the RAM read, transit and crossbar classes, whose ends capture on D,
have no path there. Shift setup is against the 10 ns scan_clk.

=============================  ==========  ===========  =============  =========  ==========  ============
class                          setup func  setup shift  setup capture  hold func  hold shift  hold capture
=============================  ==========  ===========  =============  =========  ==========  ============
staging read address           +83.2       +9178.2      +83.2          +16.8      +16.8       +16.8
staging macro read             +268.0      no path      +268.0         +172.0     no path     +172.0
read register to transit       +254.2      no path      +254.2         +15.9      no path     +15.9
crossbar to gearbox            +61.1       no path      +61.1          +17.5      no path     +17.5
scrambler to gearbox           +28.8       +9135.2      +28.8          +15.7      +15.7       +15.7
gearbox to output register     +94.9       +4358.0      +94.9          +13.7      +15.6       +13.7
lane read control              +74.0       +9173.9      +74.0          +14.5      +15.3       +14.5
lane outputs (280 ps)          +117.0      +4490.5      +117.0         +46.4      +47.9       +46.4
flit inputs (400 ps)           +107.4      +4342.6      +107.4         +15.3      +25.0       +15.3
ack inputs (500 ps)            +239.6      +4462.2      +239.6         +27.2      +26.6       +27.2
flit outputs (400 ps)          +176.2      +4313.5      +176.2         +67.3      +67.8       +67.3
dword packer                   +78.8       +8808.8      +78.8          +13.8      +16.7       +13.8
CRC                            +37.3       +9172.2      +37.3          +14.9      +20.0       +14.9
FEC                            +52.2       +9266.8      +52.2          +15.4      +24.5       +15.4
replay macro write             +274.5      +9004.5      +274.5         +20.8      +53.8       +20.8
replay macro read              +184.0      no path      +184.0         +172.3     no path     +172.3
replay control                 +61.5       +4462.2      +61.5          +16.0      +16.1       +16.0
staging macro write            +236.0      +8966.0      +236.0         +26.2      +27.3       +26.2
other clock-gate enables       +78.8       +4342.6      +78.8          +66.0      +65.4       +66.0
lane pulse window              +245.6      no path      +245.6         +150.9     no path     +150.9
flit pulse window              +468.0      no path      +468.0         +229.1     no path     +229.1
lane shift-side gate           no path     +9123.6      no path        no path    +249.8      no path
flit shift-side gate           no path     +9118.3      no path        no path    +261.9      no path
crossing flit_clk to lane_clk  +446.5      no path      +446.5         no path    no path     no path
crossing lane_clk to flit_clk  +445.5      no path      +445.5         no path    no path     no path
crossing apb_clk to lane_clk   +410.0      no path      no path        no path    no path     no path
crossing lane_clk to apb_clk   +447.1      no path      no path        no path    no path     no path
crossing apb_clk to flit_clk   +795.9      no path      no path        no path    no path     no path
crossing flit_clk to apb_clk   +808.5      no path      no path        no path    no path     no path
crossing scan_clk to lane_clk  no path     +262.0       +262.0         no path    no path     no path
crossing lane_clk to scan_clk  no path     +436.9       +436.9         no path    no path     no path
crossing scan_clk to flit_clk  no path     +710.9       +710.9         no path    no path     no path
crossing flit_clk to scan_clk  no path     +789.7       +789.7         no path    no path     no path
lane_rst_n bound               +313.9      no path      +3869.3        no path    no path     no path
flit_rst_n bound               +806.3      no path      +3798.9        no path    no path     no path
apb_rst_n bound                +9808.0     no path      +3988.0        no path    no path     no path
lane tree registers            +28.8       +9135.2      +28.8          +13.7      +15.1       +13.7
flit tree registers            +37.3       +8791.5      +37.3          +13.8      +16.1       +13.8
scan inputs                    no path     +4325.5      no path        no path    +21.5       no path
scan outputs                   no path     +4358.0      no path        no path    +84.9       no path
=============================  ==========  ===========  =============  =========  ==========  ============

Worst paths
-----------

Data is the delay from the launching clock pin, or from an input port, to the
end, and wire is the part of it spent between driving pins and their loads.
"Under 30 ps" counts the lane_clk endpoints of the class with less than 30 ps
of setup slack in func or capture, which are the ones that fail at 0.595 ns.
Register names are shown without their data pin (D, Q, QN).

=============================  =============  =================================================  =====================================================  =========  ====  ===========
class                          mode           start                                              end                                                    data (ps)  wire  under 30 ps
=============================  =============  =================================================  =====================================================  =========  ====  ===========
staging read address           func, capture  u_fifo.u_read_pointer.count[3]                     u_fifo.g_ram[15].u_ram.u_macro/raddr_in[4]             443.3      15%   0
staging macro read             func, capture  u_fifo.g_ram[3].u_ram.u_macro/rdata_out[33]        u_fifo.g_ram[3].slice[33]                              277.2      13%   0
read register to transit       func, capture  u_fifo.g_ram[3].slice[51]                          u_striper.g_transit[3].slice[51]                       288.3      3%    0
crossbar to gearbox            func, capture  u_striper.u_crossbar.g_lane[0].g_select.select[8]  u_striper.g_lane[0].u_gearbox.beat[31]                 498.3      4%    0
scrambler to gearbox           func, capture  u_striper.g_lane[10].u_scrambler.lfsr[0]           u_striper.g_lane[10].u_gearbox.beat_key[22]            524.1      1%    1
gearbox to output register     func, capture  u_striper.g_lane[3].u_gearbox.phase_select[6]      u_striper.g_lane[3].u_gearbox.word[5]                  455.6      2%    0
lane read control              func, capture  u_striper.u_read_control.issue_last                u_fifo.flit_ready                                      505.5      0%    0
lane outputs (280 ps)          func, capture  u_striper.g_lane[1].data[4]                        lane_tx_data[44]                                       212.4      8%    0
flit inputs (400 ps)           func, capture  flit_tlp_data[297]                                 u_assembler.u_tlp_skid.out_data[297]                   361.6      6%    0
ack inputs (500 ps)            func, capture  ack_seq[8]                                         u_replay.u_control.ack_number[8]                       169.4      8%    0
flit outputs (400 ps)          func, capture  u_assembler.u_tlp_skid.spare_valid                 flit_tlp_ready                                         390.6      10%   0
dword packer                   func, capture  u_assembler.u_packer.head                          u_assembler.u_packer.g_slot[1].u_slot_gate.u_cell/ENA  718.4      9%    0
CRC                            func, capture  u_assembler.out_data[139]                          u_crc.crc[23]                                          894.3      10%   0
FEC                            func, capture  u_assembler.out_data[139]                          u_fec.weighted_q[2][6]                                 867.4      8%    0
replay macro write             func, capture  u_replay.u_control.newest[0]                       u_replay.g_ram[0].u_ram.u_macro/addr_in[7]             628.1      14%   0
replay macro read              func, capture  u_replay.g_ram[2].u_ram.u_macro/rd_out[245]        u_replay.fifo_wr_data[757]                             715.3      21%   0
replay control                 func, capture  u_replay.u_control.acked_seq[0]                    u_replay.u_control.replay_next[8]                      869.7      0%    0
staging macro write            func, capture  u_replay.u_control.fifo_wr_half                    u_fifo.g_ram[15].u_ram.u_macro/waddr_in[0]             668.8      14%   0
other clock-gate enables       func, capture  u_assembler.u_packer.head                          u_assembler.u_packer.g_slot[1].u_slot_gate.u_cell/ENA  718.4      9%    0
lane pulse window              func, capture  u_lane_occ.gate_enable                             u_lane_occ.u_fast_gate.u_cell/ENA                      141.4      0%    0
flit pulse window              func, capture  u_flit_occ.gate_enable                             u_flit_occ.u_fast_gate.u_cell/ENA                      218.5      5%    0
lane shift-side gate           shift          u_lane_occ.u_shift.shift_enable                    u_lane_occ.u_shift_gate.u_cell/ENA                     346.5      6%    0
flit shift-side gate           shift          u_flit_occ.u_shift.shift_enable                    u_flit_occ.u_shift_gate.u_cell/ENA                     295.1      4%    0
crossing flit_clk to lane_clk  func, capture  u_fifo.u_write_pointer.gray[2]                     u_fifo.u_write_pointer_sync.first_stage[2]             165.0      0%    0
crossing lane_clk to flit_clk  func, capture  u_fifo.u_read_pointer.gray[4]                      u_fifo.u_read_pointer_sync.first_stage[4]              165.4      0%    0
crossing apb_clk to lane_clk   func           u_apb_regs.u_lane_sender.data[0]                   u_apb_regs.lane_width[0]                               190.6      1%    0
crossing lane_clk to apb_clk   func           u_apb_regs.u_lane_status_sender.data[1]            u_apb_regs.status_active_width[1]                      143.8      0%    0
crossing apb_clk to flit_clk   func           u_apb_regs.u_flit_sender.data[6]                   u_apb_regs.replay_timeout[6]                           169.9      0%    0
crossing flit_clk to apb_clk   func           u_apb_regs.u_flit_status_sender.data[2]            u_apb_regs.status_flit[2]                              157.0      0%    0
crossing scan_clk to lane_clk  capture        u_lane_occ.u_shift.shift_enable                    u_lane_occ.u_fast_sync.first_stage[0]                  328.0      7%    0
crossing lane_clk to scan_clk  capture        u_lane_occ.fast_off                                u_lane_occ.u_shift.fast_off_stages[0]                  139.6      0%    0
crossing scan_clk to flit_clk  capture        u_flit_occ.u_shift.shift_enable                    u_flit_occ.u_fast_sync.first_stage[0]                  259.5      5%    0
crossing flit_clk to scan_clk  capture        u_flit_occ.fast_off                                u_flit_occ.u_shift.fast_off_stages[0]                  156.4      1%    0
lane_rst_n bound               func           lane_rst_n                                         u_lane_rst_sync.u_bypass/A1                            311.1      10%   0
flit_rst_n bound               func           flit_rst_n                                         u_flit_rst_in_lane_sync.u_bypass/A1                    193.7      11%   0
apb_rst_n bound                capture        apb_rst_n                                          u_apb_regs.replay_timeout_reg[12]                      667.4      5%    0
lane tree registers            func, capture  u_striper.g_lane[10].u_scrambler.lfsr[0]           u_striper.g_lane[10].u_gearbox.beat_key[22]            524.1      1%    1
flit tree registers            func, capture  u_assembler.out_data[139]                          u_crc.crc[23]                                          894.3      10%   0
scan inputs                    shift          scan_in[31]                                        u_striper.g_lane[10].data[37]/SI                       308.5      15%   0
scan outputs                   shift          u_striper.g_lane[2].u_gearbox.word[8]              scan_out[29]                                           345.2      22%   0
=============================  =============  =================================================  =====================================================  =========  ====  ===========

==========================  ====================  ============================================  ==============================================  =========  ====
class                       mode                  start                                         end                                             data (ps)  wire
==========================  ====================  ============================================  ==============================================  =========  ====
staging read address        func, shift, capture  u_fifo.u_read_pointer.count[3]                u_fifo.g_ram[3].u_ram.u_macro/raddr_in[4]       83.0       10%
staging macro read          func, capture         u_fifo.g_ram[11].u_ram.u_macro/rdata_out[51]  u_fifo.g_ram[11].slice[51]                      199.0      1%
read register to transit    func, capture         u_fifo.g_ram[8].slice[37]                     u_striper.g_transit[8].slice[45]/SI             40.4       0%
crossbar to gearbox         func, capture         u_striper.g_transit[10].slice[8]              u_striper.g_lane[7].u_gearbox.beat[30]/SI       51.1       0%
scrambler to gearbox        func, shift, capture  u_striper.g_lane[12].u_scrambler.lfsr[1]      u_striper.g_lane[12].u_scrambler.lfsr[4]/SI     37.1       1%
gearbox to output register  func, capture         u_striper.g_lane[3].u_gearbox.word[20]        u_striper.g_lane[2].u_gearbox.beat[19]/SI       42.3       0%
lane read control           func, capture         u_striper.fetch_idle_tail                     u_striper.g_transit[6].slice[24]/SI             39.4       0%
lane outputs (280 ps)       func, capture         u_striper.g_lane[13].data[28]                 lane_tx_data[548]                               61.7       2%
flit inputs (400 ps)        func, capture         flit_tlp_data[109]                            u_assembler.u_tlp_skid.out_data[109]            47.6       12%
ack inputs (500 ps)         shift                 ack_seq[5]                                    u_replay.u_control.ack_number[5]                63.3       9%
flit outputs (400 ps)       func, capture         u_assembler.flit_dlp_full                     flit_dlp_full                                   82.7       5%
dword packer                func, capture         u_assembler.u_packer.g_slot[0].data[316]      u_assembler.u_packer.g_slot[1].data[572]/SI     44.9       1%
CRC                         func, capture         u_crc.data_q[608]                             u_crc.data_q[35]/SI                             38.0       1%
FEC                         func, capture         u_fec.out_data[854]                           u_fec.out_data[843]/SI                          37.2       0%
replay macro write          func, capture         u_fec.out_data[704]                           u_replay.g_ram[2].u_ram.u_macro/wd_in[192]      85.2       5%
replay macro read           func, capture         u_replay.g_ram[3].u_ram.u_macro/rd_out[157]   u_replay.fifo_wr_data[925]                      215.9      1%
replay control              func, capture         u_assembler.u_dlp_skid.out_data[9]            u_replay.u_control.ack_is_nak/SI                37.9       0%
staging macro write         func, capture         u_replay.fifo_wr_data[391]                    u_fifo.g_ram[6].u_ram.u_macro/wdata_in[7]       107.8      40%
other clock-gate enables    shift                 flit_dlp_valid                                u_assembler.u_dlp_skid.u_spare_gate.u_cell/ENA  38.9       16%
lane pulse window           func, capture         u_lane_occ.gate_enable                        u_lane_occ.u_fast_gate.u_cell/ENA               51.4       1%
flit pulse window           func, capture         u_flit_occ.gate_enable                        u_flit_occ.u_fast_gate.u_cell/ENA               92.4       11%
lane shift-side gate        shift                 u_lane_occ.u_shift.shift_enable               u_lane_occ.u_shift_gate.u_cell/ENA              132.9      14%
flit shift-side gate        shift                 u_flit_occ.u_shift.shift_enable               u_flit_occ.u_shift_gate.u_cell/ENA              109.4      11%
lane tree registers         func, capture         u_striper.g_lane[3].u_gearbox.word[20]        u_striper.g_lane[2].u_gearbox.beat[19]/SI       42.3       0%
flit tree registers         func, capture         u_assembler.u_packer.g_slot[0].data[316]      u_assembler.u_packer.g_slot[1].data[572]/SI     44.9       1%
scan inputs                 shift                 scan_in[0]                                    u_apb_regs.apb_prdata[18]/SI                    71.8       4%
scan outputs                shift                 u_apb_regs.u_flit_sender.data[2]              scan_out[0]                                     90.6       21%
==========================  ====================  ============================================  ==============================================  =========  ====

In shift mode the lane tree holds at +15.1 ps (a hop between lane 13's output
register bits) and the flit tree at +16.1 ps (a hop in the replay control's replay_next register).

What limits each class
----------------------

A faster lane_clk changes only the classes that lane_clk launches or captures,
and none of the hold figures.

=============================  =================================================================
class                          what limits it, and the first step at 0.595 ns
=============================  =================================================================
staging read address           The read pointer fans out to the address pins of all sixteen staging RAMs along the south edge (15% wire), and with +53 ps left at 0.595 ns it needs nothing.
staging macro read             The RAM's access time on its typical view with the 10% derate sets it, and more than 230 ps would remain.
read register to transit       It is a single register hop with more than 220 ps to spare at 0.595 ns.
crossbar to gearbox            Lane 0's 31-way select, whose select register reaches its loads through two buffers at about 100 ps slew ahead of five AND-OR cells, leaves +31 ps at 0.595 ns, and more select copies or larger buffers would be the first step if that had to grow.
scrambler to gearbox           The ten-cell keystream parity fails by 1.2 ps at 0.595 ns, so a setup repair with a 30 ps margin that upsizes the INVx1 and AO32x1 cells driving 8 to 11 fF at up to 117 ps slew would be tried first, and taking the key from the next LFSR state a cycle early would be the RTL remedy.
gearbox to output register     The phase select into the 8-way word mux sets it, with +65 ps left at 0.595 ns.
lane read control              The issue logic of the read controller into the FIFO's flit_ready sets it, with +44 ps left at 0.595 ns.
lane outputs (280 ps)          The output buffer driving the pin route within the 280 ps budget sets it, with +87 ps left at 0.595 ns.
flit inputs (400 ps)           The input buffers and the route to the skid registers under the FLIT pins set it against the 400 ps budget on flit_clk, which a faster lane_clk leaves alone.
ack inputs (500 ps)            A short path into the ACK registers of the replay control, not affected.
flit outputs (400 ps)          The ready logic of the skid buffer to its pin, not affected.
dword packer                   The head register reaches the slot clock gates through buffers with up to 64 loads each, not affected.
CRC                            The XOR tree from the assembler's output register (15 cells, ten of them XOR), with one 64 ps wire on a buffered net, is the tightest flit_clk path and is not affected.
FEC                            The weight XOR trees from the same register, not affected.
replay macro write             The row address from the replay control to the four replay RAMs, not affected.
replay macro read              The RAM access time and the read data's return to the FIFO write register (21% wire), not affected.
replay control                 The window arithmetic from acked_seq to the replay pointer, not affected.
staging macro write            The write address to the far staging RAM sets setup, the write bus along the south edge is 40% wire on the worst hold path, and neither is affected.
other clock-gate enables       The packer's slot gate is the worst, the same path as the dword packer's.
lane pulse window              The window register sits next to its gate, with more than 200 ps left at 0.595 ns in capture mode.
flit pulse window              The same on flit_clk, not affected.
lane shift-side gate           The shift enable on the 10 ns scan_clk, not affected.
flit shift-side gate           The same for the flit controller, not affected.
crossings with flit_clk        The Gray pointer into the first synchronizer stage takes 165 ps of the 625 ps bound, and +416 ps would remain if the bound followed lane_clk to 595 ps.
crossings with apb_clk         The configuration and status buses into their first stages take at most 191 ps, and the lane pair keeps +380 ps with a 595 ps bound.
crossings with scan_clk        The controllers' shift enable and off status into their synchronizers keep more than 230 ps with a 595 ps bound on the lane pair.
reset bounds                   The route from lane_rst_n across the die to its synchronizer bypass takes 311 ps of the 625 ps bound, and +284 ps would remain at 595 ps.
lane tree registers            The scrambler path above limits setup, and hold on the tree is set by scan hops, which the period does not touch.
flit tree registers            The CRC path limits setup, and hold is set by scan hops as on the lane tree.
scan inputs, scan outputs      Timed in shift mode alone against the 5 ns budgets, not affected.
=============================  =================================================================

Against the sign-off
--------------------

The worst of all paths in each mode, against report.json of the same sign-off
run:

=======  ========  ========  ==========  =======  ========  ==========
mode     setup SS  sign-off  difference  hold FF  sign-off  difference
=======  ========  ========  ==========  =======  ========  ==========
func     +28.8     +28.8     +0.0        +13.7    +13.7     +0.0
shift    +81.8     +81.8     +0.0        +14.8    +13.7     +1.1
capture  +28.8     +28.8     +0.0        +13.7    +13.7     +0.0
=======  ========  ========  ==========  =======  ========  ==========

func and capture agree to 0.1 ps, and so does shift setup. In shift mode the
worst hold here is +14.8 ps (a scan hop in the APB registers), while the
sign-off reports +13.7 ps for every mode. The path behind the sign-off's shift
figure was not looked up.

The same script in the router's timer (the project's timer for the flow's own
reports) gave the figures below where the two differ by 2 ps or more in func
and capture, and for the worst of all paths.

==========================  =====  =========  ===========
class                       check  OpenROAD   router
==========================  =====  =========  ===========
lane outputs (280 ps)       setup  +117.0     +101.7
flit outputs (400 ps)       setup  +176.2     +159.9
lane outputs (280 ps)       hold   +46.4      +35.0
flit outputs (400 ps)       hold   +67.3      +52.1
dword packer                setup  +78.8      +74.5
flit inputs (400 ps)        setup  +107.4     +104.8
ack inputs (500 ps)         setup  +239.6     +237.3
all paths, func             setup  +28.8      +27.1
all paths, shift            setup  +81.8      +80.7
all paths, shift            hold   +14.8      +13.4
==========================  =====  =========  ===========

On the worst path the router's timer gives the same clock network and setup
time, and its cell delays through the extracted networks come out 1.7 ps
higher over the ten cells. The output budgets count from the mean clock
arrival through a reference register. There the router's timer takes the early
arrival at that register and credits the common clock path, where OpenROAD
takes the late arrival without credit, so the router's figure is 11 to 16 ps
lower. In shift mode the router's timer keeps the D checks of the scan flops,
which the Liberty conditions on SE low, so it reports paths that shift mode
does not have, such as a flit input to its skid register at +13.4 ps hold.
Both differences leave the router's figures on the safe side, but they are not
the sign-off's, so make margins runs OpenROAD.

With the flow's own extraction (6_final.spef) in place of the sign-off's, the
router's timer gives the figures of the flow's final report for func (lane_clk
+21.3 ps, flit_clk +14.9 ps, hold +15.1 ps). The gap between the flow's report
and the sign-off therefore lies in the extraction. It is widest on the
wire-heavy CRC class (+14.9 ps against +37.4 ps).

Commands
--------

All runs used 4 threads, on the clean checkout's build under
/var/cache/txls-cleanA-build (its final DEF, the sign-off's parasitics and
report.json).

.. code-block:: text

   make margins TXLS_THREADS=4 \
     MARGINS_DEF=/var/cache/txls-cleanA-build/txls/final.def \
     MARGINS_PARASITICS=/var/cache/txls-cleanA-build/signoff/txls/parasitics \
     MARGINS_SIGNOFF=/var/cache/txls-cleanA-build/signoff/txls/report.json

   make margins TXLS_THREADS=4 MARGINS_WORK=build/margins/router 'MARGINS_TIMER=$(TXLS_TIMER)' \
     MARGINS_DEF=... MARGINS_PARASITICS=... MARGINS_SIGNOFF=...   (as above)

The OpenROAD run took 13 minutes, the router's 35 seconds. The extraction
comparison ran flow/margins.tcl by hand in the router's timer for func at SS
and FF, with TXLS_SPEF set to the flow's 6_final.spef for both corners.
flow/margins.tcl stopped with "no object matches" on a copy whose CRC pattern
named no instance, and flow/margins.py refused a report without its end line
and a set of reports in which a class had no path in any mode.

Not checked
-----------

* The TT corner, hold at SS and setup at FF were not reported here.
* 0.595 ns was not timed. The count under 30 ps subtracts the 30 ps from the
  lane_clk paths and from the lane port budgets. The crossing and reset bounds
  follow the constraints' 625 ps and would move only if they were changed with
  the clock.
* Paths that touch the RAMs rest on their typical-only views and are
  estimates (the staging read address, macro read and write classes and both
  replay RAM classes).
* The classes cover the units named above. Paths inside the APB domain, the
  configuration and status handshakes within a domain, pulse widths, and
  recovery and removal checks other than those of the reset bounds appear only
  in the worst of all paths.
* The wire share counts the delay from each driving pin to its load pin,
  derate included. At an input port the drive of the port is counted where the
  timer puts it.
* Why the SI hops hold 1.4 to 2.3 ps lower in func and capture than in shift,
  and which path gives the sign-off's shift hold figure, was not traced.
