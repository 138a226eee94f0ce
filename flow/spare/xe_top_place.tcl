# After global placement of release 1.4's top: the spare clusters, then the top's scan stitching,
# which takes the spare registers into the chains.
# Twenty-three clusters of 297 um2 are 2.0% of the 341,887 um2 of cells in release 1.2's routed top.
# Units are named by two levels (u_front.g_fifo[3], u_front.u_reader). The band between the tile row
# and the dump buffers carries the clock trunk, the tile bus taps and the dump collector's wiring,
# the top's most congested area, so no cluster sits in it (plan, section Spare cells for metal-only
# changes); blockages, cut rows and fixed cells keep clusters out of the keep-out, the SRAM halos
# and the channels between tiles.
set ::spare_clusters 23
set ::spare_unit_depth 2
set ::spare_avoid {{0 587.48 2450.40 676.62}}
set ::spare_clock clk
set ::spare_spacing 5.0
source $::env(SPARE_FLOW_DIR)/spares.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
