include = "signoff/xe_tile.limits.toml"
design = "designs/xe_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/xe_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xe_tile/shift.sdc"]

[files]
synth = "build/synth/xe_tile/netlist.v"

# Port budgets of the tile, as shares of each port's clock (constraints/xe_tile/common.sdc).
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["bus_in*", "ring_in", "scan_in*"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["bus_out*", "ring_out", "scan_out*"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["dump_usb*", "dump_lsb*"]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["dump_shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["ring_shift_in", "ring_update_in"]
input_pct = [0.0, 70.0]

[[timing.port]]
name = ["ring_shift_out", "ring_update_out"]
output_pct = [0.0, 25.0]
