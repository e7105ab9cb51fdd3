source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BRX_FLOW_TCL)/setup.tcl

# TIMING ECO ON THE ROUTED CHIP
# One corner and one mode a session, since a second corner in the session gives clk_half
# and sb_clk the slow corner's latency at the fast one. The constraints are the project's
# own, as sign-off reads them, without the flow's repair exceptions.
set eco_corner [lindex $::env(CORNERS) 0]
set mode $::env(BRX_ECO_MODE)
set repair $::env(BRX_ECO_REPAIR)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(BRX_ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(BRX_ROOT)/constraints/brx_chip_$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Nets that the repair touches are estimated from placement, the others keep the
# sign-off extraction of the routed database, or the flow's own extraction at nominal
# interconnect where none is given.
estimate_parasitics -placement
if { [info exists ::env(BRX_ECO_SPEF)] && $::env(BRX_ECO_SPEF) != "" } {
  read_spef $::env(BRX_ECO_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
utl::report "ECO $repair at $eco_corner in $mode, before:"
report_worst_slack -max
report_worst_slack -min
report_tns

# NET SIGNATURES
# A net is rerouted when any of its pins changed master, moved or was added or removed.
proc brx_net_signatures { } {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# REPAIR
remove_fillers
set before [brx_net_signatures]
global_route -start_incremental
if { $repair == "hold" } {
  repair_timing -hold -hold_margin $::env(BRX_ECO_HOLD_MARGIN) -verbose
} else {
  repair_timing -setup -setup_margin $::env(BRX_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
brx_global_connect

set after [brx_net_signatures]
set block [ord::get_db_block]
set rerouted 0
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] == $pins } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::report "Rerouting $rerouted nets."
global_route -end_incremental

# DETAILED ROUTING
# Same settings as the flow's detailed routing, then the fillers again.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_${repair}_${mode}_drc.rpt \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_${repair}_${mode}_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
brx_global_connect

utl::report "ECO $repair at $eco_corner in $mode, after, with the touched nets estimated:"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/$::env(BRX_ECO_OUTPUT)
