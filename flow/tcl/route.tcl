# GLOBAL ROUTING LAYERS
# The placer reads these capacities too, so they stay moderate here. Global routing sets
# its own in its pre-route hook.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
