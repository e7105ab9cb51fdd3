source $::env(BRX_FLOW_TCL)/setup.tcl

# CONSTRAINTS ON THE TREE
# The flow drops SDC_FILE before this hook, so the constraints are read again from the
# project's own copy, now with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(BRX_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold are repaired on the built tree at both corners, with the hold margin of
# the settings. The scan links inside each clock domain are timed here too, so their hold
# is repaired with the functional paths.
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
brx_global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
