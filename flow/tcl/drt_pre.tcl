source $::env(BRX_FLOW_TCL)/setup.tcl

# FILLER CELLS
# Fillers go in before detailed routing, so the router sees their rails. The kit's decap
# cells are left out.
filler_placement $::env(FILL_CELLS)
check_placement
brx_global_connect
