source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BRX_FLOW_TCL)/setup.tcl
source $::env(BRX_FLOW_TCL)/router_abstracts.tcl

# TIMING ECO ON THE ROUTED CHIP
# One corner and one mode a session, since a second corner in the session gives clk_half
# and sb_clk the slow corner's latency at the fast one. The constraints are the project's
# own, as sign-off reads them, without the flow's repair exceptions.
set eco_corner [lindex $::env(CORNERS) 0]
set mode $::env(BRX_ECO_MODE)
set repairs [split $::env(BRX_ECO_REPAIR) +]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(BRX_ECO_INPUT)

# EXTRACTION ALONE
# The extractor reorders every routed wire into chains that end on a pin's extended point,
# and the detailed router then reads a bend before such a point as one diagonal segment
# (DRT-1010 on about 2,200 nets at macro and pad pins). A session that extracts therefore
# writes only the SPEF, never the database.
if { $repairs == "extract" } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(BRX_ECO_SPEF)
  exit
}

# Fillers are removed, and the upright SRAMs take their router abstracts, before any
# parasitics are read. Either done later leaves the estimator inconsistent (EST-0104,
# fillers in earlier runs and the abstracts in run 33).
remove_fillers
brx_router_abstracts

set ::clock_tree_built 1
read_sdc $::env(BRX_ROOT)/constraints/brx_chip_$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Nets that the repair touches are estimated from placement, the others keep the
# extraction of the round's input.
estimate_parasitics -placement
read_spef $::env(BRX_ECO_SPEF)
utl::report "ECO [join $repairs +] at $eco_corner in $mode, before:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
  > $::env(REPORTS_DIR)/eco_${mode}_${eco_corner}_electrical.rpt

# The skew repair remembers the flops under its target on the extraction, before any
# repair touches their nets.
if { "skew" in $repairs } {
  if { $mode != "func" || $eco_corner != "slow" || !("setup" in $repairs) } {
    utl::error FLW 915 "The skew repair runs with the setup repair in func at the slow corner, where the clock targets are held."
  }
  source $::env(BRX_FLOW_TCL)/clock_eco.tcl
  set skew_misses [brx_setup_misses 0.1]
  utl::report "Skew repair: [dict size $skew_misses] flops under 0.1 ns on the extraction."
}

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
source $::env(BRX_FLOW_TCL)/clock_eco.tcl
set block [ord::get_db_block]
set before [brx_net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Every round starts with repair_design and the slew repair of the extracted nets that it
# leaves over their limits. Besides the slew and capacitance misses that it
# clears, it leaves the resizer estimating touched nets from placement. Without it,
# repair_timing built them from the incremental global routes and stopped on nets whose
# routes are incomplete in a database that an earlier round rerouted (RSZ-0074, EST-0104).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
source $::env(BRX_FLOW_TCL)/slew_repair.tcl
brx_repair_slew $::env(REPORTS_DIR)/eco_${mode}_${eco_corner}_slew.rpt
foreach repair $repairs {
  switch $repair {
    setup {
      # In shift the only setup paths near zero are scan_en's half-cycle paths to the
      # falling-edge flops, which the clock step sets with 0.02 ns to spare. With the
      # func margin, repair_timing rebuffered the scan_en pad's net for them and slowed
      # the SPI flop's branch to -0.044 ns (run 15's database), so shift has none.
      set margin $::env(BRX_ECO_SETUP_MARGIN)
      if { $mode == "shift" } {
        brx_falling_shift_setup
        set margin 0.0
      }
      brx_repair_setup $margin
      # What sizing leaves in the functional mode is taken from the clock: a buf_2 in
      # front of the capture flop (the clock ECO's capture delay). The target covers the 0.06 ns by
      # which run 19's last round read det_valid better than sign-off did.
      if { $mode == "func" && $eco_corner == "slow" && !("skew" in $repairs) } {
        brx_repair_short [brx_capture_delay 0.1] $margin
      }
    }
    hold {
      repair_timing -hold -hold_margin $::env(BRX_ECO_HOLD_MARGIN) -verbose
    }
    clock {
      brx_clock_eco
    }
    skew {
      # After the setup repair: the capture delay on the estimate and on the extraction.
      brx_repair_short [brx_capture_delay 0.1 $skew_misses] $margin
    }
    default {
      utl::error FLW 910 "Unknown ECO repair $repair."
    }
  }
}

# LEGALIZATION
# Cells that kept their place and master are locked, so that only new and resized cells
# move and the routing around them stays valid. After legalization every cell stays
# locked until the fillers are in, so that the antenna repair places only its diodes.
proc brx_lock_cells { masters } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    if { $masters != {} && (![dict exists $masters $name] ||
                            [dict get $masters $name] != [[$inst getMaster] getName]) } {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

set locked [brx_lock_cells $masters]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
set locked [concat $locked [brx_lock_cells {}]]
brx_global_connect

set after [brx_net_signatures]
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
utl::report "Rerouting $rerouted nets, [expr { [llength [$block getInsts]] - [dict size $masters] }] cells added."
global_route -end_incremental
brx_kit_abstracts

# DETAILED ROUTING
# Same settings as the flow's detailed routing, with at most two antenna repairs.
set drc_report $::env(REPORTS_DIR)/eco_[join $repairs _]_${mode}_${eco_corner}_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
file delete -force $drc_report
if { $rerouted > 0 } {
  detailed_route {*}$route_args
  set antenna_rounds 0
  while { [check_antennas] && $antenna_rounds < 2 } {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_[join $repairs _]_${mode}_${eco_corner}_antennas.log]
set violations 0
if { [file exists $drc_report] } {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
filler_placement $::env(FILL_CELLS)
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
brx_global_connect

utl::report "ECO [join $repairs +] at $eco_corner in $mode, after, with the touched nets estimated:"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::report "ECO result: $violations routing violations, $antenna_nets antenna violations."
if { $violations > 0 || $antenna_nets > 0 || ![design_is_routed] } {
  write_db $::env(RESULTS_DIR)/[file rootname $::env(BRX_ECO_OUTPUT)]_unclean.odb
  utl::error FLW 911 "ECO routing is not clean."
}
write_db $::env(RESULTS_DIR)/$::env(BRX_ECO_OUTPUT)
