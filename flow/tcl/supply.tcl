source $::env(BRX_FLOW_TCL)/setup.tcl

# SUPPLY CONNECTIONS
# ORFS connects the cells that repair adds to the supply nets only in its final report, so
# they are connected here as soon as they exist.
brx_global_connect
