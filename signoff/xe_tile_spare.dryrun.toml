include = ["signoff/xe_tile.limits.toml", "signoff/xe_tile.common.toml"]
design = "designs/xe_tile_spare.json"

# Dry run of the metal-only ECO on release 1.4's tile (make eco-dry-tile): two spare inverters of one
# cluster are put in series into a net of a unit's logic, on a copy of the routed tile. This is the
# spare tile's configuration with the ECO's layout. It repeats that file's modes and files rather
# than including it, because an included file's [files] cannot be set anew.

# The dry run's layout: eco_dry, two spare inverters in one net (make eco-dry-tile);
# -D variant=eco_dry_reg, a spare register that copies a register (make eco-dry-tile-register).
[vars]
variant = "eco_dry"

[[mode]]
name = "func"
sdc = ["constraints/xe_tile_spare/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xe_tile_spare/shift.sdc"]

[files]
synth = "build/synth/xe_tile_spare/netlist.v"
def = "build/xe_tile_spare/results/ihp-sg13g2/xe_tile/$variant/6_final.def"
gds = "build/xe_tile_spare/results/ihp-sg13g2/xe_tile/$variant/6_final.gds"

# ECO
# The routed tile is the start. A fix may change only the routing layers Metal1 to Metal4 and the
# vias between them, so every cell and fill stays as it is, and the layers from Via4 up, which
# hold the supply grid on Metal5, are compared with the start.
[frozen]
start = "build/xe_tile_spare/results/ihp-sg13g2/xe_tile/base/6_final.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The spares are in place, so nothing below the metal changes. The ECO routes the cut net, the
# tie net that the inverters leave and the two new nets.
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

[[goal]]
figure = "nets_rerouted"
max = 4
