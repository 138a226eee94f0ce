include = ["signoff/xe_tile_160.limits.toml", "signoff/xe_tile.common.toml"]
design = "designs/xe_tile_160.json"

# Release 1.3: the 160 MHz grade of the tile, from release 1.2's RTL
[[mode]]
name = "func"
sdc = ["constraints/xe_tile_160/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xe_tile_160/shift.sdc"]

[files]
synth = "build/synth/xe_tile_160/netlist.v"
def = "build/xe_tile_160/results/ihp-sg13g2/xe_tile/base/6_final.def"
gds = "build/xe_tile_160/results/ihp-sg13g2/xe_tile/base/6_final.gds"
