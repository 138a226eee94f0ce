# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal1 holds the rails and most cell pins, so little of it is left for wires. Metal2 is crowded
# by pin access, and a high adjustment there keeps detailed routing short. The supply straps take
# about a tenth of the Metal4 tracks, which is added to its share.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.25
