# SPARES, THEN SCAN STITCHING
# Twenty clusters of 297 um2 are 2.0% of the 293,330 um2 of cells in release 1.2's routed tile.
set ::spare_clusters 20
set ::spare_unit_depth 1
set ::spare_avoid {}
set ::spare_clock clk
set ::spare_spacing 5.0
source $::env(SPARE_FLOW_DIR)/spares.tcl
source $::env(TILE_FLOW_DIR)/scan_stitch.tcl
