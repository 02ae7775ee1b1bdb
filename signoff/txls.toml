include = ["signoff/txls.limits.toml", "signoff/txls.bumps.toml", "signoff/txls.common.toml", "signoff/txls.power.toml"]
design = "build/txls/design.json"
patience = 2

# release 1.0
[files]
synth = "build/txls/synth/txls.v"
def = "build/txls/final.def"
gds = "build/txls/orfs/results/asap7/txls/base/6_final.gds"

# port resets in test mode
[[crossing]]
scheme = "other"
from = ["lane_rst_n", "flit_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode passes each port reset around the synchronizers of the domains straight to their registers, and the tester holds it steady from before the capture request until after the last capture pulse. The clock controllers keep their own reset in test mode, so in these releases a reset held low through a capture request stops that domain's capture pulses"
