source $::env(BRX_FLOW_TCL)/sample_place.tcl
source $::env(BRX_FLOW_TCL)/sram_place.tcl
source $::env(BRX_FLOW_TCL)/stitch.tcl
