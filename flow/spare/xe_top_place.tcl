# SPARES, THEN SCAN STITCHING
# Twenty-four clusters of 297 um2 are 2.1% of the 341,887 um2 of cells in release 1.2's routed top.
# Units are named by two levels (u_front.g_fifo[3], u_front.u_reader). The 30 um under the tile row
# hold the most full gcells of the top's global route, where the tiles' pins escape, so no cluster
# goes there.
set ::spare_clusters 24
set ::spare_unit_depth 2
set ::spare_avoid {{0 646.62 2450.40 676.62}}
set ::spare_clock clk
set ::spare_spacing 5.0
source $::env(SPARE_FLOW_DIR)/spares.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
