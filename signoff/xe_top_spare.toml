include = ["signoff/xe_top.limits.toml", "signoff/xe_top.common.toml", "signoff/xe_top.stall.toml"]
design = "designs/xe_top_spare.json"
# Release 1.4: release 1.2's top at 137.5 MHz, laid out anew around the spare tile, with spare cells
# for metal-only fixes (plan, section Spare cells for metal-only changes). The spares are added by
# the layout flow after global placement; their inputs are tied and their outputs open, and their
# registers are scan flops in the chains, so no entry names them.
patience = 4

# The routed layout after its timing ECO; -D variant=base reads the layout before it.
[vars]
variant = "eco"

# The spare tile's views from make views-tile-spare
[[macro]]
name = "xe_tile"
lef = "build/xe_tile_spare/views/xe_tile.lef"
gds = "build/xe_tile_spare/views/xe_tile.gds"
lib = { slow = "build/xe_tile_spare/views/xe_tile_slow.lib", typical = "build/xe_tile_spare/views/xe_tile_typ.lib", fast = "build/xe_tile_spare/views/xe_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/xe_top_spare/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xe_top_spare/shift.sdc"]

[files]
synth = "build/synth/xe_top_spare/netlist.v"
def = "build/xe_top_spare/results/ihp-sg13g2/xe_top/$variant/6_final.def"
gds = "build/xe_top_spare/results/ihp-sg13g2/xe_top/$variant/6_final.gds"

# BENCH FAULTS
# Release 1.1's faults, as make grade-faults moves them onto the patched copies in build/eco; the
# three of release 1.2 come with the stall's part of the configuration.
[[fault]]
patch = "build/faults/overflow_kept.patch"
fails = "bench:run/test=framing,seed=6"

[[fault]]
patch = "build/faults/apply_at_decision.patch"
fails = "bench:run/test=updates,seed=4"

[[fault]]
patch = "build/faults/apply_old_length.patch"
fails = "bench:run/test=length_change,seed=5"

[[fault]]
patch = "build/faults/pending_one_edge_late.patch"
fails = "bench:run/test=updates,seed=4"

[[fault]]
patch = "build/faults/ring_cleared_by_rst_n.patch"
fails = "bench:run/test=resets,seed=3"

[[fault]]
patch = "build/faults/six_slots.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "build/faults/header_busy_ignored.patch"
fails = "bench:run/test=header_busy,seed=8"

[[fault]]
patch = "build/faults/read_gate_early.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "build/faults/read_gate_late.patch"
fails = "bench:run/test=workload"

# POWER
# Release 1.4 is release 1.2's function at release 1.2's clock, so it keeps release 1.1's goal of
# 66.0 mW on the sustained workload at the typical corner, the spare cells included (plan, section
# Spare cells for metal-only changes).
[[goal]]
figure = "power_mw"
max = 66.0
