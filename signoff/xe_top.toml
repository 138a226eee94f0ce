include = ["signoff/xe_top.limits.toml", "signoff/xe_top.common.toml"]
design = "designs/xe_top.json"
# The top's GDS holds four tiles and ten SRAMs, so the decks run several times as long as the tile's.
patience = 4

# The routed layout after its timing ECO; -D variant=base reads the layout before it.
[vars]
variant = "eco"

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
