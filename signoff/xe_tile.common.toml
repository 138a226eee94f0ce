# The parts of the tile's configuration that every grade of the tile shares: macros, port budgets,
# scan and crossings. Each grade's file adds its limits, design, modes and layout.

# The tile holds no memory. Its bench is the top's, whose deskew and dump buffers need the kit's
# models.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
to = ["u_ring.u_request_sync.stage1"]
reason = "update request from the ring into clk, two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
reason = "shadow pair map, copied into the active map only after the request synchronizer has seen the update, while no new update can be accepted"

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
