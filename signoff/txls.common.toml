# modes, macros, crossings and scan of every release
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# staging fifo
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write_pointer.gray", "u_fifo.u_read_pointer.gray"]
reason = "staging fifo pointers in a 6-bit reflected Gray code, one bit changes per step"

# resets
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "asserted at once and released through the reset synchronizers of the lane domain, the lane clock controller and the flit side of the staging fifo"

[[crossing]]
scheme = "reset"
from = ["flit_rst_n"]
modes = ["func"]
reason = "asserted at once and released through the reset synchronizers of the flit domain, the flit clock controller and the lane side of the staging fifo"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "asserted at once and released through the reset synchronizers of the apb domain and of its copies in the lane and flit domains"

# configuration to the lane and flit domains
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_lane_sender.request", "u_apb_regs.u_flit_sender.request"]
reason = "request toggle of the configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_lane_sender.data", "u_apb_regs.u_flit_sender.data"]
reason = "configuration bus, loaded a cycle before its request toggles and held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_lane_receiver.acknowledge", "u_apb_regs.u_flit_receiver.acknowledge"]
reason = "acknowledge toggle of the configuration handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_lane_receiver.resend_request", "u_apb_regs.u_flit_receiver.resend_request"]
reason = "resend level, set by the destination's reset and cleared when a transfer lands"

# status to the apb domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_lane_status_sender.request", "u_apb_regs.u_flit_status_sender.request"]
reason = "request toggle of the status handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_lane_status_sender.data", "u_apb_regs.u_flit_status_sender.data"]
reason = "status snapshot, loaded with its request toggle and held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_lane_status_receiver.acknowledge", "u_apb_regs.u_flit_status_receiver.acknowledge"]
reason = "acknowledge toggle of the status handshake"

# clock controllers
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_occ.u_shift.shift_enable", "u_flit_occ.u_shift.shift_enable"]
reason = "shift side status register, seen by the fast side through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_occ.fast_off", "u_flit_occ.fast_off"]
gated_by = ["test_mode"]
reason = "fast side off status, seen by the shift side through a two-stage synchronizer that test_mode 0 clears"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "held by case analysis in every mode; its falling edge, the capture request, reaches each fast side only through a two-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set by the tester for a whole test session with scan_en high, and synchronized on both sides of each clock controller before a gate moves"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into the chains after global placement"

# the feed points of the bump array are generated into signoff/txls.bumps.toml (make bumps)
