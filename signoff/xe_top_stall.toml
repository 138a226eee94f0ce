include = ["signoff/xe_top.limits.toml", "signoff/xe_top.common.toml", "signoff/xe_top.stall.toml"]
design = "designs/xe_top_stall.json"
# Release 1.2: release 1.1's routed top with status bit 5 added by a functional ECO
patience = 4

# The hardened tile's views from make views-tile
[[macro]]
name = "xe_tile"
lef = "build/xe_tile/views/xe_tile.lef"
gds = "build/xe_tile/views/xe_tile.gds"
lib = { slow = "build/xe_tile/views/xe_tile_slow.lib", typical = "build/xe_tile/views/xe_tile_typ.lib", fast = "build/xe_tile/views/xe_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/xe_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xe_top/shift.sdc"]

[files]
synth = "build/synth/xe_top_stall/netlist.v"
def = "build/xe_top/results/ihp-sg13g2/xe_top/stall/6_final.def"
gds = "build/xe_top/results/ihp-sg13g2/xe_top/stall/6_final.gds"

# ECO
# Release 1.1's routed top after its timing ECO is the start. Fillers are not counted, so the one
# cell that the ECO takes away is the and2 that it replaces.
[frozen]
start = "build/xe_top/results/ihp-sg13g2/xe_top/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_09804_"]
reason = "_09804_ is the and2 that loaded 0 into status bit 5, which a mux replaces"

# Release 1.1's power goal is kept. The bounds on the frozen figures follow from the ECO's plan (plan,
# section Release 1.2: stall flag by ECO, Goals), set before its first run.
[[goal]]
figure = "power_mw"
max = 66.0

[[goal]]
figure = "cells_added"
max = 13

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
