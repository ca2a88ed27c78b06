# Quilotoa-RTX 950 MHz grade sign-off: modes, budgets, macros, scan and crossings
#
# As for the 850 MHz revisions, with the grade's constraints and its port
# budgets in shift

# Modes
[[mode]]
name = "func"
sdc = ["build/quilotoa_rtx_950/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/quilotoa_rtx_950/src/constraints/shift.sdc"]

# Port budgets beyond the specification's
#
# Scan ports in func take the share of their chain's clock period that the
# shift budget takes at 10 ns. Functional ports keep their func budgets in
# shift, where the clocks are slower.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "nack_*"
modes = ["shift"]
input_ns = [0.0, 0.528]
output_ns = [0.0, 0.528]

[[timing.port]]
name = "trim_*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "burst_*"
modes = ["shift"]
input_ns = [0.0, 0.421]
output_ns = [0.0, 0.421]

[[timing.port]]
name = "window_*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and each reaches only two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode holds every synchronized reset inactive, so the pins reach no register in shift"

# A reset of either domain clears the handshake at both ends, so each domain's
# synchronized reset is synchronized again into the other domain by a
# two-stage reset synchronizer of its own
[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage", "u_ring_node.u_ring_core_reset.second_stage", "u_ring_reset.second_stage"]
modes = ["func"]
reason = "synchronized resets that clear the ring handshake in the other domain, each through a two-stage reset synchronizer"

# Handshake between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.u_core.acknowledge_toggle", "core_ready"]
reason = "request and acknowledge toggles of the ring handshake, and the core-ready flag seen from the ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_cmd", "u_ring_node.request_snap", "u_ring_node.request_lane", "u_ring_node.u_core.snapshot"]
reason = "command and snapshot words are held while the request and acknowledge toggles differ, and are captured on the synchronized toggle"
