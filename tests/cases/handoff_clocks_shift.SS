mode shift
corner SS
check setup
netlist build/handoff/txls.v
sdc build/handoff/txls_shift.sdc
spef build/handoff/txls.spef
test_enables kept 0
group	lane_tree	6700
group	flit_tree	9620
group	staging_macros	16
group	lane_controller	25
group	flit_controller	25
clocks	lane_tree	scan_clk	6716
clocks	flit_tree	scan_clk	9636
clocks	lane_controller	lane_clk	19
clocks	lane_controller	scan_clk	6
clocks	flit_controller	flit_clk	19
clocks	flit_controller	scan_clk	6
pair	lane_tree	scan_clk	scan_clk	3852	9135.2	u_striper.g_lane[4].u_scrambler.lfsr[22]$_SDFFE_PP0P_/QN	u_striper.g_lane[4].u_scrambler.lfsr[0]$_SDFFE_PP0P_/D
pair	flit_tree	scan_clk	scan_clk	347	8791.5	u_replay.u_control.acked_seq[0]$_SDFF_PP1_/QN	u_replay.u_control.replay_next[8]$_DFFE_PP_/D
pair	staging_macros	scan_clk	scan_clk	224	8966.0	u_replay.u_control.fifo_wr_half$_DFF_P_/QN	u_fifo.g_ram[15].u_ram.u_macro/waddr_in[0]
pair	lane_controller	lane_clk	lane_clk	14	81.8	u_lane_occ.state[0]$_DFFE_PP_/QN	u_lane_occ.state[0]$_DFFE_PP_/D
pair	lane_controller	lane_clk	scan_clk	1	436.9	u_lane_occ.fast_off$_DFFE_PP_/QN	u_lane_occ.u_shift.fast_off_stages[0]$_DFF_PN0_/D
pair	lane_controller	scan_clk	lane_clk	1	262.0	u_lane_occ.u_shift.shift_enable$_DFF_PN0_/QN	u_lane_occ.u_fast_sync.first_stage[0]$_DFF_P_/D
pair	lane_controller	scan_clk	scan_clk	4	9123.6	u_lane_occ.u_shift.shift_enable$_DFF_PN0_/QN	u_lane_occ.u_shift_gate.u_cell/ENA
pair	flit_controller	flit_clk	flit_clk	14	241.0	u_flit_occ.u_reset_sync.stages[1]$_DFF_PN1_/QN	u_flit_occ.state[1]$_DFFE_PP_/D
pair	flit_controller	flit_clk	scan_clk	1	789.7	u_flit_occ.fast_off$_DFFE_PP_/QN	u_flit_occ.u_shift.fast_off_stages[0]$_DFF_PN0_/D
pair	flit_controller	scan_clk	flit_clk	1	710.9	u_flit_occ.u_shift.shift_enable$_DFF_PN0_/QN	u_flit_occ.u_fast_sync.first_stage[0]$_DFF_P_/D
pair	flit_controller	scan_clk	scan_clk	4	9118.3	u_flit_occ.u_shift.shift_enable$_DFF_PN0_/QN	u_flit_occ.u_shift_gate.u_cell/ENA
end
