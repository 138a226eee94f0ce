# LOAD
# The routed level at the slow and fast corners, each with the parasitics that sign-off extracted.
define_corners slow fast
foreach file $::env(SLOW_LIBERTY) {
    read_liberty -corner slow $file
}
foreach file $::env(FAST_LIBERTY) {
    read_liberty -corner fast $file
}
if {[info exists ::env(DB)]} {
    read_db $::env(DB)
} else {
    foreach file $::env(LEF) {
        read_lef $file
    }
    read_def $::env(DEF)
}
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# CONSTRAINTS
# Read behind the built tree, so that each port delay names the register whose clock arrival
# stands for the mean, as in the routed layout's own constraints.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)
