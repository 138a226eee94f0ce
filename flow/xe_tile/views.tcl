# TIMING VIEW OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the top.
foreach lef $::env(LEF) {
    read_lef $lef
}
read_liberty $::env(LIBERTY)
read_def -order_wires $::env(DEF)

# The constraints are the routed tile's, without the input driving cells: a view that counts the
# driver of the clock port into every arc reads hold too well at the top.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/xe_tile_$::env(CORNER).spef
read_spef $::env(VIEW_DIR)/xe_tile_$::env(CORNER).spef

report_checks -path_delay min_max -group_path_count 3 -digits 3 > $::env(VIEW_DIR)/xe_tile_$::env(CORNER).rpt
write_timing_model -library_name xe_tile_$::env(CORNER) $::env(VIEW_DIR)/xe_tile_$::env(CORNER).lib

# ABSTRACT
# Written once, from the slow session. The Metal5 straps of the grid stay supply pins.
if {[info exists ::env(WRITE_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/xe_tile.lef
}
