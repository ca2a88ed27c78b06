# Quilotoa-RTX 950 MHz grade sign-off
#
# Revision 2's logic, synthesized and laid out afresh at a 1.052 ns core
# period on the base's outline, pins, bumps and grid.

include = ["signoff/quilotoa_rtx_950.limits.toml", "signoff/quilotoa_rtx.power.toml",
           "signoff/quilotoa_rtx.$workload.toml", "signoff/quilotoa_rtx_950.common.toml"]
design = "build/quilotoa_rtx_950/src/design.json"

# The virus is signed off. The sustained workload is judged by power and ir
# alone: signoff run signoff/quilotoa_rtx_950.toml -D workload=sustained --only power,ir
[vars]
workload = "virus"

[files]
synth = "build/quilotoa_rtx_950/1_synth.v"
def = "build/quilotoa_rtx_950/6_final.def"
gds = "build/quilotoa_rtx_950/6_final.gds"

# SRAMs' estimated power at full access rate, scaled from 850 to 950 MHz
# (3.0 and 1.8 mW times 950/850), in both workloads
[power]
macro_mw.fakeram_256x128 = 3.35
macro_mw.fakeram_256x64 = 2.01

# The grade's power grid writes the same bump feed points as the base's
[[rebuilt]]
committed = "signoff/quilotoa_rtx.power.toml"
built = "build/quilotoa_rtx_950/power_sources.toml"
