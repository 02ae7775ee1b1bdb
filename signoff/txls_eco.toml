include = ["signoff/txls.limits.toml", "signoff/txls.bumps.toml", "signoff/txls.common.toml", "signoff/txls.power.toml"]
name = "txls-eco"
design = "build/eco/design.json"
patience = 2

# Release 1.1, the ECO on the layout of release 1.0. The synthesized netlist
# is that of release 1.0 with the difference to the synthesized changed RTL
# applied (make eco-reference), so that the CRC trees keep the form that the
# layout has. The rtl check compares the layout with the changed RTL itself.
[files]
synth = "build/eco/synth/txls_eco.v"
def = "build/eco/final.def"
gds = "build/txls/orfs/results/asap7/txls/eco/6_final.gds"

# port resets in test mode
[[crossing]]
scheme = "other"
from = ["lane_rst_n", "flit_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode passes each port reset around the synchronizers of the domains straight to their registers, and the tester holds it steady from before the capture request until after the last capture pulse. The clock controllers keep their own reset in test mode, so in these releases a reset held low through a capture request stops that domain's capture pulses"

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

# The start is the final DEF of release 1.0 (commit 333ff18). Only new cells
# are placed, and no released cell moves. The fill cells, which are taken out
# where new cells go and placed again, are not counted by the check.
[frozen]
start = "build/txls/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# the old next-state logic of apb_pslverr, seq_error and acknak_error, which the patch replaces
except = ["_109165_", "_109239_", "_109389_", "_116462_"]
reason = "the patch removes four gates of the old next-state logic of the three changed registers (eco/txls-1.1.netpatch)"
