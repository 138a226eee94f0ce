include = ["signoff/xe_tile.limits.toml", "signoff/xe_tile.common.toml"]
design = "designs/xe_tile_spare.json"

# Release 1.4: release 1.2's tile at 137.5 MHz, laid out anew with spare cells for metal-only fixes
# (plan, section Spare cells for metal-only changes). The spares are added by the layout flow after
# global placement; their inputs are tied and their outputs open, and their registers are scan flops
# in the chains, so no entry names them.
[[mode]]
name = "func"
sdc = ["constraints/xe_tile_spare/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xe_tile_spare/shift.sdc"]

[files]
synth = "build/synth/xe_tile_spare/netlist.v"
def = "build/xe_tile_spare/results/ihp-sg13g2/xe_tile/base/6_final.def"
gds = "build/xe_tile_spare/results/ihp-sg13g2/xe_tile/base/6_final.gds"
