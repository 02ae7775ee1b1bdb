{
 "top": "txls",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/clock_or.sv",
  "rtl/clock_mux.sv",
  "rtl/synchronizer.sv",
  "rtl/reset_synchronizer.sv",
  "rtl/sram_sp_256x256.sv",
  "rtl/sram_2c_64x64.sv",
  "rtl/clock_controller_shift.sv",
  "rtl/clock_controller.sv",
  "rtl/config_sender.sv",
  "rtl/config_receiver.sv",
  "rtl/status_sender.sv",
  "rtl/status_receiver.sv",
  "rtl/apb_regs.sv",
  "rtl/skid_buffer.sv",
  "rtl/dword_packer.sv",
  "rtl/flit_assembler.sv",
  "rtl/xor_matrix.sv",
  "rtl/crc64_gen.sv",
  "rtl/fec_encoder.sv",
  "rtl/replay_control.sv",
  "rtl/replay_buffer.sv",
  "rtl/gray_pointer.sv",
  "rtl/staging_fifo.sv",
  "rtl/lane_read_control.sv",
  "rtl/lane_crossbar.sv",
  "rtl/lane_scrambler.sv",
  "rtl/lane_gearbox.sv",
  "rtl/lane_striper.sv",
  "rtl/txls.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "lane_clk",
   "period_ns": 0.625,
   "target_ns": 0.625
  },
  {
   "port": "flit_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "lane_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "flit_rst_n",
   "active": "low"
  },
  {
   "port": "apb_rst_n",
   "active": "low"
  }
 ],
 "bench": {
  "top": "txls_tb",
  "files": [
   "tb/txls_tb_pkg.sv",
   "tb/txls_lane_checker.sv",
   "tb/txls_link_agent.sv",
   "tb/txls_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=widths +seed=1",
   "+test=replay +seed=2",
   "+test=collide +seed=3",
   "+test=fifo +seed=4",
   "+test=resets +seed=5 +verilator+rand+reset+2",
   "+test=lane_reset +seed=6",
   "+test=flit_reset +seed=7",
   "+test=config +seed=8",
   "+test=wraps +seed=9",
   "+test=test_mode +seed=10"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/txls/__init__.py",
 "macros": [
  "fakeram7_256x256",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_flits_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}