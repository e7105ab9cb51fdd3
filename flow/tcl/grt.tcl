# GLOBAL ROUTING LAYERS
# Metal2 is crowded by pin access and slows detailed routing most, so it keeps the
# largest reserve. Metal5 keeps its full capacity: it is the only layer that crosses the
# SRAMs, and over the upright ones the grid's via stacks take part of its tracks.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ROUTER ABSTRACTS
source $::env(BRX_FLOW_TCL)/router_abstracts.tcl
brx_router_abstracts
