# AFTER THE FLOORPLAN
source $::env(TILE_FLOW_DIR)/scan_swap.tcl
source $::env(TILE_FLOW_DIR)/pins.tcl
