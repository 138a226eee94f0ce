include = "signoff/xe_top.limits.toml"
design = "designs/xe_top.json"
# The top's GDS holds four tiles and ten SRAMs, so the decks run several times as long as the tile's.
patience = 4

# The routed layout after its timing ECO; -D variant=base reads the layout before it.
[vars]
variant = "eco"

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
synth = "build/synth/xe_top/netlist.v"
def = "build/xe_top/results/ihp-sg13g2/xe_top/$variant/6_final.def"
gds = "build/xe_top/results/ihp-sg13g2/xe_top/$variant/6_final.gds"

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

# BENCH FAULTS
# Each patch plants one of the review's failing cases in the RTL, and the bench run that the review
# names must fail on it.
[[fault]]
patch = "tests/cases/bench/overflow_kept.patch"
fails = "bench:run/test=framing,seed=6"

[[fault]]
patch = "tests/cases/bench/apply_at_decision.patch"
fails = "bench:run/test=updates,seed=4"

[[fault]]
patch = "tests/cases/bench/apply_old_length.patch"
fails = "bench:run/test=length_change,seed=5"

[[fault]]
patch = "tests/cases/bench/pending_one_edge_late.patch"
fails = "bench:run/test=updates,seed=4"

[[fault]]
patch = "tests/cases/bench/ring_cleared_by_rst_n.patch"
fails = "bench:run/test=resets,seed=3"

[[fault]]
patch = "tests/cases/bench/six_slots.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "tests/cases/bench/header_busy_ignored.patch"
fails = "bench:run/test=header_busy,seed=8"

[[fault]]
patch = "tests/cases/bench/read_gate_early.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/bench/read_gate_late.patch"
fails = "bench:run/test=workload"

# POWER
# Release 1.1 recovers power in the top's own logic. On the sustained workload the top with its four
# tiles and ten SRAMs draws at most 66.0 mW, 4.4 mW below release 1.0's 70.4 mW, at the same clock,
# outlines, port budgets and limits (plan, section Power).
[[goal]]
figure = "power_mw"
max = 66.0
