# TIMING REPAIR BEHIND THE TREE
# Port delays count from the registers' mean clock arrival, which exists only once the tree is
# built, so the constraints are read again before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
