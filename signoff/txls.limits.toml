kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 12.0, fakeregfile_64x64 = 3.0 }

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 0.625
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["flit_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["apb_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["flit_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ack_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["lane_tx_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_flits_per_kcycle"
min = 495

# outline at the starting utilization of 56%, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 48500
