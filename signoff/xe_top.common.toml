# The parts of the top's configuration that every release and grade of the top shares: the SRAMs,
# port budgets, scan and crossings. Each level's file adds its limits, design, tile views, modes,
# layout and goals.

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"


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
