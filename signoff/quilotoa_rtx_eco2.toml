# Quilotoa-RTX revision 2 sign-off, a metal-only change on revision 1's layout

include = ["signoff/quilotoa_rtx.limits.toml", "signoff/quilotoa_rtx.power.toml",
           "signoff/quilotoa_rtx.$workload.toml", "signoff/quilotoa_rtx.common.toml"]
design = "build/quilotoa_rtx_eco2/src/design.json"

[vars]
workload = "virus"

[files]
synth = "build/quilotoa_rtx_eco2/1_synth.v"
def = "build/quilotoa_rtx_eco2/6_final.def"
gds = "build/quilotoa_rtx_eco2/6_final.gds"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8

[[rebuilt]]
committed = "signoff/quilotoa_rtx.power.toml"
built = "build/quilotoa_rtx/power_sources.toml"

# Revision 1's cells and places stay, and so does every layer above M5
#
# The layers listed are those whose wires, vias and fill must not change, so
# the change's own wires stay on M1 to M5 and V1 to V4.
[frozen]
start = "build/quilotoa_rtx_eco1/6_final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_00_01_flop_0"]
reason = "the spare flop that takes core_ready_last joins the ring_clk leaf of its scan chain neighbours, and the tree gains that sink"

# A metal change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
