include = ["signoff/txls.limits.toml", "signoff/txls.bumps.toml", "signoff/txls.common.toml", "signoff/txls_eco2.faults.toml"]
name = "txls-eco2"
design = "build/eco2/design.json"
patience = 2

# Release 1.2, the metal-only fix on the layout of release 1.1. The
# synthesized netlist is the reference of release 1.1 with the difference to
# the synthesized changed RTL applied (make eco2-reference).

# The bench faults come from the included txls_eco2.faults.toml, one entry for
# each patch in tests/faults (make fault-entries). Every fault builds the bench
# and runs all twelve runs. The 30 took 14.6 minutes on four cores
# (runs/faults-1.rst), so they run in every whole sign-off, not at a release
# only.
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
