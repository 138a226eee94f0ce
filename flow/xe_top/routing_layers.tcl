# Signals route on Metal2 to Metal5, and the grid takes TopMetal1 and TopMetal2. Placement sees a
# flat adjustment, and global routing sets its own per layer (global_route.tcl).
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
