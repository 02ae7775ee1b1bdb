include = ["signoff/txls.limits.toml", "signoff/txls.bumps.toml", "signoff/txls.common.toml"]
name = "txls-eco2"
design = "build/eco2/design.json"
patience = 2

# Release 1.2, the metal-only fix on the layout of release 1.1. The
# synthesized netlist is the reference of release 1.1 with the difference to
# the synthesized changed RTL applied (make eco2-reference).
[files]
synth = "build/eco2/synth/txls_eco2.v"
def = "build/eco2/final.def"
gds = "build/txls/orfs/results/asap7/txls/eco2/6_final.gds"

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
