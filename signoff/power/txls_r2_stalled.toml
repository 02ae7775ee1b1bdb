# written by flow/power_config.py from signoff/txls_r2.toml and signoff/power/stalled.toml (make power-configs)
include = ["signoff/txls.limits.toml", "signoff/txls.bumps.toml", "signoff/txls.common.toml", "signoff/power/stalled.toml",
  "signoff/txls_r2.faults.toml"]
design = "design.json"
patience = 2

# Release 2.0, the full-layer revision of release 1.2 for power, built from
# the project's root (make r2-final).

# The bench faults come from the included txls_r2.faults.toml, one entry for
# each patch in tests/faults, taken from tests/faults/r2 where release 2.0
# needs its own copy, and one for each fault of release 2.0 alone, the widened
# macro clock enables among them (make fault-entries).
[files]
synth = "build/r2/synth/txls.v"
def = "build/r2/final.def"
gds = "build/r2/orfs/results/asap7/txls/base/6_final.gds"

# port resets in test mode
[[crossing]]
scheme = "other"
from = ["lane_rst_n", "flit_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode passes each port reset around the synchronizers of the domains straight to their registers, and the tester holds it steady from before the capture request until after the last capture pulse. The clock controllers' own synchronizers are not bypassed, but their reset acts only in func mode, so a capture request gets its two pulses whatever the resets hold"

# error clears to the flit domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_clear_sender.request"]
reason = "request toggle of the error clear handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_clear_sender.data"]
reason = "clear bits, loaded a cycle before the request toggles and held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_clear_receiver.acknowledge"]
reason = "acknowledge toggle of the error clear handshake"

# the drop-in promise: the chip boundary and the power grid of release 1.2
[frozen]
start = "build/eco2/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]

[[goal]]
figure = "power_mw"
max = 276
