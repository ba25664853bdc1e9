# ROUTING LAYERS
# Signals stay on Metal1 to Metal5. TopMetal1 carries the supply and TopMetal2
# belongs to the chip.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
