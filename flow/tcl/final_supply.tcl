source $::env(BRX_FLOW_TCL)/setup.tcl

# FILLER SUPPLIES
# The flow places the fillers after routing and writes them without a global connection,
# so their supply pins are tied here, on the final database.
read_db $::env(RESULTS_DIR)/6_final.odb
brx_global_connect
write_db $::env(RESULTS_DIR)/6_final.odb
