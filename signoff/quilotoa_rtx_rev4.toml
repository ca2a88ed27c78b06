# Quilotoa-RTX revision 4 sign-off
#
# Revision 3's logic with the drain search taking a go-back NACK's or trim's
# pending bit at the edge that writes it, synthesized and laid out afresh at
# 850 MHz on the base's outline, pins, bumps and grid.

include = ["signoff/quilotoa_rtx.limits.toml", "signoff/quilotoa_rtx.power.toml",
           "signoff/quilotoa_rtx.$workload.toml", "signoff/quilotoa_rtx.common.toml"]
design = "build/quilotoa_rtx_rev4/src/design.json"

# The virus is signed off. The sustained workload is judged by power and ir
# alone: signoff run signoff/quilotoa_rtx_rev4.toml -D workload=sustained --only power,ir
[vars]
workload = "virus"

[files]
synth = "build/quilotoa_rtx_rev4/1_synth.v"
def = "build/quilotoa_rtx_rev4/6_final.def"
gds = "build/quilotoa_rtx_rev4/6_final.gds"

# SRAMs' estimated power at full access rate, in both workloads
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8

# Revision 4's power grid writes the same bump feed points as the base's
[[rebuilt]]
committed = "signoff/quilotoa_rtx.power.toml"
built = "build/quilotoa_rtx_rev4/power_sources.toml"
