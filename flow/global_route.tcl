# LAYER ADJUSTMENTS
# Metal2 carries the pin access of every cell, so it is derated most. These
# are set here rather than at the floorplan, where the placer would read them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
