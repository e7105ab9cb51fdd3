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

# LEGALIZATION WINDOW
# The stage legalizes repair buffers with the placer's default window of 500 sites and
# 100 rows. A buffer that repair put on the core's top edge over u_bs1, on a net from a
# north pad (wire46030 in run 33), lay 668 um from the nearest row below the store and
# stopped the stage with DPL-0036, so its legalizations search 700 um each way.
if { [info commands brx_stock_detailed_placement] == "" } {
  rename detailed_placement brx_stock_detailed_placement
  proc detailed_placement { args } {
    if { [lsearch -exact $args -max_displacement] < 0 } {
      lappend args -max_displacement {700 700}
    }
    brx_stock_detailed_placement {*}$args
  }
}
