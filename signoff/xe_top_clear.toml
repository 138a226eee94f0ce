include = "signoff/xe_top.limits.toml"
design = "designs/xe_top_clear.json"
# Release 1.5: status bits 0, 1, 2 and 5 clear at an apply, by a metal-only fix of release 1.4's routed
# top on its spare gates. The shared parts of the top's configuration are repeated here rather than
# included, because the flags' crossing is no longer a monotonic level and the bench faults move onto
# release 1.5's patched copies.
patience = 4

# The spare tile's views from make views-tile-spare
[[macro]]
name = "xe_tile"
lef = "build/xe_tile_spare/views/xe_tile.lef"
gds = "build/xe_tile_spare/views/xe_tile.gds"
lib = { slow = "build/xe_tile_spare/views/xe_tile_slow.lib", typical = "build/xe_tile_spare/views/xe_tile_typ.lib", fast = "build/xe_tile_spare/views/xe_tile_fast.lib" }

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

[[mode]]
name = "func"
sdc = ["constraints/xe_top_spare/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xe_top_spare/shift.sdc"]

[files]
synth = "build/synth/xe_top_clear/netlist.v"
def = "build/xe_top_spare/results/ihp-sg13g2/xe_top/clear/6_final.def"
gds = "build/xe_top_spare/results/ihp-sg13g2/xe_top/clear/6_final.gds"

# ECO
# Release 1.4's routed top after its timing ECO is the start. The fix changes only the routing layers
# Metal2 to Metal5 and the vias between them: every cell, tile and fill stays as it is, and the layers
# from TopVia1 up, which hold the supply mesh, are compared with the start.
[frozen]
start = "build/xe_top_spare/results/ihp-sg13g2/xe_top/eco/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The fix only wires spares that release 1.4 placed. Its nets are the four flags, the apply term, the
# spare gates' new outputs and the ties that they leave, 15 in the first layout, and the bound leaves
# room for neighbours that give way at a pin (two there).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# POWER
# Release 1.5 is release 1.2's function at release 1.2's clock, so it keeps release 1.1's goal of
# 66.0 mW on the sustained workload at the typical corner.
[[goal]]
figure = "power_mw"
max = 66.0

# BENCH FAULTS
# Releases 1.1 and 1.2's twelve faults, as make clear-faults moves them onto release 1.5's patched
# copies in build/clear, then the faults of the clear: two in the RTL, one in the fix's wiring.
[[fault]]
patch = "build/faults-clear/overflow_kept.patch"
fails = "bench:run/test=framing,seed=6"

[[fault]]
patch = "build/faults-clear/apply_at_decision.patch"
fails = "bench:run/test=updates,seed=4"

[[fault]]
patch = "build/faults-clear/apply_old_length.patch"
fails = "bench:run/test=length_change,seed=5"

[[fault]]
patch = "build/faults-clear/pending_one_edge_late.patch"
fails = "bench:run/test=updates,seed=4"

[[fault]]
patch = "build/faults-clear/ring_cleared_by_rst_n.patch"
fails = "bench:run/test=resets,seed=3"

[[fault]]
patch = "build/faults-clear/six_slots.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "build/faults-clear/header_busy_ignored.patch"
fails = "bench:run/test=header_busy,seed=8"

[[fault]]
patch = "build/faults-clear/read_gate_early.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "build/faults-clear/read_gate_late.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "build/faults-clear/saved_lane0_late_clock.patch"
fails = "bench:run/test=saved_lane0,seed=11"

# The two faults of status bit 5, rewritten for its clear
[[fault]]
patch = "tests/cases/clear/stall_not_sticky.patch"
fails = "bench:run/test=stall,seed=9"

[[fault]]
patch = "tests/cases/clear/stall_without_set.patch"
fails = "bench:run/test=stall,seed=9"

# The ring_release and resets runs go on with the clear's directed cases after a restart.
[[fault]]
patch = "tests/cases/clear/flag_left_out.patch"
fails = "bench:run/test=ring_release,seed=7"

# No flag event falls in the cycle of an apply, so no run can see which of the two wins there. The
# reference is synthesized again from the faulty copy, and equivalence with the fixed layout, which
# lets the set win, must fail. The patched copies are named old so that make does not copy them anew.
[[fault]]
patch = "tests/cases/clear/clear_over_set.patch"
build = "make -o build/clear/sources.done -o build/eco/sources.done synth-top-clear SYNTH_THREADS=4"
fails = "equiv"

# The fix's query, edit and route run again in the faulty copy, from release 1.4's routed top.
[[fault]]
patch = "tests/cases/clear/fix_wrong_net.patch"
build = "make top-clear-run CLEAR_THREADS=4"
needs = ["build/xe_top_spare/results/ihp-sg13g2/xe_top/eco/6_final.odb", "build/xe_top_spare/results/ihp-sg13g2/xe_top/eco/6_final.spef"]
fails = "equiv"
