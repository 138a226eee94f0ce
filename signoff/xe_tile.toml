include = ["signoff/xe_tile.limits.toml", "signoff/xe_tile.common.toml"]
design = "designs/xe_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/xe_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xe_tile/shift.sdc"]

[files]
synth = "build/synth/xe_tile/netlist.v"
def = "build/xe_tile/results/ihp-sg13g2/xe_tile/base/6_final.def"
gds = "build/xe_tile/results/ihp-sg13g2/xe_tile/base/6_final.gds"
