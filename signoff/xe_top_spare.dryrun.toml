include = ["signoff/xe_top.limits.toml", "signoff/xe_top.common.toml", "signoff/xe_top.stall.toml"]
design = "designs/xe_top_spare.json"
patience = 4

# Dry run of the metal-only ECO on release 1.4's top (make eco-dry-top): two spare inverters of one
# cluster are put in series into a net of a unit's logic, on a copy of the routed top after its
# timing ECO. This is the spare top's configuration with the ECO's layout. It repeats that file's
# views, modes and files rather than including it, because an included file's variables and
# [files] cannot be set anew. Its bench faults and power goal are left to the spare top's own runs.

# The dry run's layout: eco_dry, two spare inverters in one net (make eco-dry-top);
# -D variant=eco_dry_reg, a spare register that copies a register (make eco-dry-top-register).
[vars]
variant = "eco_dry"

[[macro]]
name = "xe_tile"
lef = "build/xe_tile_spare/views/xe_tile.lef"
gds = "build/xe_tile_spare/views/xe_tile.gds"
lib = { slow = "build/xe_tile_spare/views/xe_tile_slow.lib", typical = "build/xe_tile_spare/views/xe_tile_typ.lib", fast = "build/xe_tile_spare/views/xe_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/xe_top_spare/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xe_top_spare/shift.sdc"]

[files]
synth = "build/synth/xe_top_spare/netlist.v"
def = "build/xe_top_spare/results/ihp-sg13g2/xe_top/$variant/6_final.def"
gds = "build/xe_top_spare/results/ihp-sg13g2/xe_top/$variant/6_final.gds"

# ECO
# The routed top after its timing ECO is the start. A fix may change only the routing layers Metal1
# to Metal5 and the vias between them, so every cell, tile and fill stays as it is, and the layers
# from TopVia1 up, which hold the supply mesh, are compared with the start.
[frozen]
start = "build/xe_top_spare/results/ihp-sg13g2/xe_top/eco/6_final.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The spares are in place, so nothing below the metal changes. The number of rerouted nets has no
# bound here: the top does not route on Metal1, so a held wire over a spare's output can shut it in,
# and the nets over the connected pins then give way (two local jogs in the first dry run).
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
