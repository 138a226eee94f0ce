# STAGE TIMING
# Setup at the slow corner and hold at the fast one, with propagated clocks and the constraints
# read after the tree.
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} elseif {[info exists ::env(ROUTED)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set out [open $::env(REPORT) w]
puts $out [format "setup wns %.3f ns, tns %.3f ns (slow)" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $out [format "hold wns %.3f ns, tns %.3f ns (fast)" [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
puts $out [format "hold wns %.3f ns (slow)" [sta::worst_slack -min -corner slow]]
close $out
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $::env(REPORT).hold
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 > $::env(REPORT).setup
