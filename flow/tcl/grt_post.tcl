source $::env(BRX_FLOW_TCL)/setup.tcl

# ANTENNAS
# Diodes are inserted with a 30% margin on the ratio, since detailed routing lengthens
# some of the guides' wires.
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
brx_global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_repaired.log

# KIT ABSTRACTS
source $::env(BRX_FLOW_TCL)/router_abstracts.tcl
brx_kit_abstracts
