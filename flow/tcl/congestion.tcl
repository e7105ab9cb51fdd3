source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(BRX_FLOW_TCL)/grt.tcl

# TRIAL GLOBAL ROUTE
# A floorplan is judged by the congestion of a global route on the placed cells, before
# the clock tree and repair.
set report $::env(REPORTS_DIR)/congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $report -verbose
