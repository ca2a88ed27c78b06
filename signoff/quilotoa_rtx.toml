# Quilotoa-RTX sign-off

include = ["signoff/quilotoa_rtx.limits.toml", "signoff/quilotoa_rtx.power.toml",
           "signoff/quilotoa_rtx.$workload.toml", "signoff/quilotoa_rtx.common.toml"]
design = "design.json"

# The virus is signed off. The sustained workload is judged by power and ir
# alone: signoff run signoff/quilotoa_rtx.toml -D workload=sustained --only power,ir
[vars]
workload = "virus"

[files]
synth = "build/quilotoa_rtx/1_synth.v"
def = "build/quilotoa_rtx/6_final.def"
gds = "build/quilotoa_rtx/6_final.gds"

# SRAMs' estimated power at full access rate, in both workloads
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8

# The bump feed points are written by the power grid stage and committed
[[rebuilt]]
committed = "signoff/quilotoa_rtx.power.toml"
built = "build/quilotoa_rtx/power_sources.toml"
