include = "signoff/xe_top.limits.toml"
design = "designs/xe_top_stall.json"
# Release 1.2: release 1.1's routed top with status bit 5 added by a functional ECO
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops after the floorplan and stitched after global placement between the last tile's scan outputs and the scan_out ports, which they then drive"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_top.request"]
to = ["u_config_sync.u_request_sync.stage1"]
reason = "update request from the ring into clk, two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.seen"]
to = ["u_ring_top.u_acknowledge_sync.stage1"]
reason = "acknowledge of an applied update from clk back into ring_clk, two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_reader.flag_align", "u_front.u_reader.flag_length", "u_front.u_reader.flag_overflow"]
to = ["g_flag_sync*.u_sync.stage1"]
reason = "sticky status flags of the reader, monotonic levels into ring_clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_reader.flag_stall"]
to = ["g_flag_sync[3].u_sync.stage1"]
reason = "the stall flag added by release 1.2's ECO, a sticky level like the other flags, into ring_clk through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_top.shadow"]
reason = "shadow block length and Walsh indices, copied into the active configuration only after the request synchronizer has seen the update, while no new update can be accepted"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_tile*.rst_n", "u_tile*.ring_rst_n"]
modes = ["func"]
reason = "the tiles take both resets raw at their pins and release them through their own reset synchronizers, which the tile's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through the reset synchronizers of each clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the resets bypass their synchronizers and come straight from the pins"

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

# BENCH FAULTS
# Each patch plants a fault of status bit 5, or of the write from saved_lane0, in the patched RTL
# copy that the bench reads, and the named directed run must fail on it.
[[fault]]
patch = "tests/cases/bench/stall_not_sticky.patch"
fails = "bench:run/test=stall,seed=9"

[[fault]]
patch = "tests/cases/bench/stall_without_set.patch"
fails = "bench:run/test=stall,seed=9"

[[fault]]
patch = "tests/cases/bench/saved_lane0_late_clock.patch"
fails = "bench:run/test=saved_lane0,seed=11"
