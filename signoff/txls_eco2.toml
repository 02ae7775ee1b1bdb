include = ["signoff/txls.limits.toml", "signoff/txls.bumps.toml", "signoff/txls.common.toml", "signoff/txls.power.toml", "signoff/txls_eco2.faults.toml"]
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

# The start is the final DEF of release 1.1 (commit 74699f1). Cells, fill and
# the clock tree stay, and every mask is frozen except for the fix's own nets
# (eco/txls-1.2.fix), which change only on M1, V1, M2, V2 and M3.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = [
  "spare_1_tie_lo",          # tie net of cluster 1, cut off at the six spare inputs that the fix frees
  "eco_030917",              # output of eco_087172, cut off at eco_087173/A3, which leaves it
  "_031997_",                # bits 15:12, new branch to spare_1_nor_4/A
  "net1173",                 # bit 11, new branch to spare_1_nor_4/B
  "_031952_",                # bits 7:6, new branch to spare_1_nor_2/A
  "net1198",                 # bit 5, new branch to spare_1_nor_2/B
  "eco2_status_zero_15_11",  # new net, spare_1_nor_4/Y to spare_1_nand_7/A
  "eco2_status_zero_7_5",    # new net, spare_1_nor_2/Y to spare_1_nand_7/B
  "eco2_status_unused_set",  # new net, spare_1_nand_7/Y to eco_087173/A3
]
reason = "the nets of the metal-only fix of release 1.2 (eco/txls-1.2.fix); each is cut or routed on M1 to M3 only, and every other net is held"
