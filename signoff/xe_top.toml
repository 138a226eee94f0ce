include = "signoff/xe_top.limits.toml"
design = "designs/xe_top.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/xe_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xe_top/shift.sdc"]

[files]
synth = "build/synth/xe_top/netlist.v"

# Drivers, loads and the budgets that the specification leaves to the design (constraints/xe_top/common.sdc).
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ant_tready*"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["dump_tready"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 50.0]

# Scan shift keeps the specification's budgets of the functional ports.
[[timing.port]]
name = ["ant_tdata*", "ant_tuser*", "ant_tvalid*", "ant_tlast*"]
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["dump_tdata*", "dump_tuser*", "dump_tvalid", "dump_tlast"]
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_update"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_out"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# The hardened tile; its views join once the tile is routed.
[[macro]]
name = "xe_tile"
