# GLOBAL ROUTING LAYERS
# Metal2 is crowded by pin access and slows detailed routing most, so it keeps the
# largest reserve. Metal5 keeps its full capacity: it is the only layer that crosses the
# SRAMs, and over the upright ones the grid's via stacks take part of its tracks.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
# Clock nets take Metal4 and Metal5 alone. Routed among the signals, the tree's nets in the
# scheduler and the corridor took global routes of up to 7.6 times their span (a 303 um
# net of g_slot[11] on 2.9 mm of guides in run 30), and the routed tree spread to leaf
# means of 2.72 to 4.56 ns; Metal4 and Metal5 were 26% and 10% used.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
