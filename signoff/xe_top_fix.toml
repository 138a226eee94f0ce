include = "signoff/xe_top.limits.toml"
design = "designs/xe_top_fix.json"
# Release 1.6: release 1.5's function with the ring reset taken at ring_clk edges, the SRAM reads
# timed in one cycle and the header check mended, laid out anew at 137.5 MHz around release 1.4's
# spare tile, with spare cells for metal-only fixes. The shared parts of the top's configuration are
# repeated here rather than included, because the flags' crossing is release 1.5's and the tiles now
# take the ring reset from the top's ring reset register.
patience = 4

# The spare tile's views for release 1.6 from make views-tile-spare-1.6: its abstract, GDS and
# parasitics, with Liberty that takes ring_rst_n as a ring_clk input
[[macro]]
name = "xe_tile"
lef = "build/xe_tile_spare/views-1.6/xe_tile.lef"
gds = "build/xe_tile_spare/views-1.6/xe_tile.gds"
lib = { slow = "build/xe_tile_spare/views-1.6/xe_tile_slow.lib", typical = "build/xe_tile_spare/views-1.6/xe_tile_typ.lib", fast = "build/xe_tile_spare/views-1.6/xe_tile_fast.lib" }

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
from = ["u_front.u_reader.flag_align", "u_front.u_reader.flag_length", "u_front.u_reader.flag_overflow", "u_front.u_reader.flag_stall"]
to = ["g_flag_sync*.u_sync.stage1"]
reason = "status flags of the reader, each a level that sets at its event and clears at an apply, into ring_clk through its own two-flop synchronizer; each bit is read on its own, and a change within three ring_clk periods of a read may or may not show"

[[crossing]]
scheme = "qualified"
from = ["u_ring_top.shadow"]
reason = "shadow block length and Walsh indices, copied into the active configuration only after the request synchronizer has seen the update, while no new update can be accepted"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tile*.rst_n"]
modes = ["func"]
reason = "the tiles take rst_n raw at their pins and release it through their own reset synchronizers, which the tile's sign-off checks; their ring reset pins take the top's ring reset register, which changes just after a ring_clk edge"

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

[[mode]]
name = "func"
sdc = ["constraints/xe_top_fix/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xe_top_fix/shift.sdc"]

# The routed layout after its timing ECO; -D variant=base reads the layout before it.
[vars]
variant = "eco"

[files]
synth = "build/synth/xe_top_fix/netlist.v"
def = "build/xe_top_fix/results/ihp-sg13g2/xe_top/$variant/6_final.def"
gds = "build/xe_top_fix/results/ihp-sg13g2/xe_top/$variant/6_final.gds"

# POWER
# Release 1.6 at 137.5 MHz is release 1.2's function with release 1.5's clear at release 1.2's clock,
# so it keeps release 1.1's goal of 66.0 mW on the sustained workload at the typical corner.
[[goal]]
figure = "power_mw"
max = 66.0

# BENCH FAULTS
# Releases 1.1, 1.2 and 1.5's faults, as make fix-faults moves them onto release 1.6's patched copies
# in build/fix, with release 1.6's own versions of those whose lines it changed, then the faults of
# release 1.6's change. Each named run must fail on its fault.
[[fault]]
patch = "build/faults-fix/overflow_kept.patch"
fails = "bench:run/test=framing,seed=6"

[[fault]]
patch = "build/faults-fix/apply_at_decision.patch"
fails = "bench:run/test=updates,seed=4"

[[fault]]
patch = "build/faults-fix/apply_old_length.patch"
fails = "bench:run/test=length_change,seed=5"

[[fault]]
patch = "build/faults-fix/pending_one_edge_late.patch"
fails = "bench:run/test=updates,seed=4"

[[fault]]
patch = "build/faults-fix/six_slots.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "build/faults-fix/header_busy_ignored.patch"
fails = "bench:run/test=header_busy,seed=8"

[[fault]]
patch = "build/faults-fix/saved_lane0_late_clock.patch"
fails = "bench:run/test=saved_lane0,seed=11"

[[fault]]
patch = "build/faults-fix/stall_not_sticky.patch"
fails = "bench:run/test=stall,seed=9"

[[fault]]
patch = "build/faults-fix/stall_without_set.patch"
fails = "bench:run/test=stall,seed=9"

[[fault]]
patch = "build/faults-fix/flag_left_out.patch"
fails = "bench:run/test=ring_release,seed=7"

[[fault]]
patch = "build/faults-fix/ring_cleared_by_rst_n.patch"
fails = "bench:run/test=resets,seed=3"

[[fault]]
patch = "build/faults-fix/read_gate_early.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "build/faults-fix/read_gate_late.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "build/faults-fix/ring_open_late.patch"
fails = "bench:run/test=ring_release,seed=7"

[[fault]]
patch = "build/faults-fix/tile_ring_reset_raw.patch"
fails = "bench:run/test=ring_release,seed=7"

[[fault]]
patch = "build/faults-fix/header_timing_past.patch"
fails = "bench:run/test=resets,seed=3"
