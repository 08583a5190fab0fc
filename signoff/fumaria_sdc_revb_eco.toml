# ----------------------------------------------------------------------
# fumaria_sdc_revb_eco.toml
# Sign-off of a metal-only change of revision B
# ----------------------------------------------------------------------

include = ["signoff/fumaria_sdc_revb.limits.toml", "signoff/fumaria_sdc_common.toml", "signoff/fumaria_sdc_changed.toml", "signoff/fumaria_sdc_power_revb.toml"]
design  = "build/eco/$rev/design.json"

[vars]
rev = "revb"

[files]
synth = "build/eco/changed/build/synth/fumaria_sdc.v"
def   = "build/eco/$rev/final/fumaria_sdc.def"
gds   = "build/eco/$rev/final/fumaria_sdc.gds"

# ----------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------

# The released base's final layout, whose digest the change stage checks
# before it starts, keeps its cells, pins and outline, and the two top metals
# that only the grid uses.
[frozen]
start  = "build/$rev/final/fumaria_sdc.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# A metal-only change adds, moves and resizes no cell. A cell that it
# leaves without loads stays in place with its pins open, which [frozen]
# placement holds, but the netlist counts it as removed, so cells_removed
# has no goal.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
