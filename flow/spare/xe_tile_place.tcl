# After global placement of release 1.4's tile: the spare clusters, then the tile's scan stitching,
# which takes the spare registers into the chains.
# Twenty clusters of 297 um2 are 2.0% of the 293,330 um2 of cells in release 1.2's routed tile (plan,
# section Spare cells for metal-only changes). The tile has no place to avoid.
set ::spare_clusters 20
set ::spare_unit_depth 1
set ::spare_avoid {}
set ::spare_clock clk
set ::spare_spacing 5.0
source $::env(SPARE_FLOW_DIR)/spares.tcl
source $::env(TILE_FLOW_DIR)/scan_stitch.tcl
