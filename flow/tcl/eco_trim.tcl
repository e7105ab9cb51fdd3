source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BRX_FLOW_TCL)/setup.tcl
source $::env(BRX_FLOW_TCL)/router_abstracts.tcl

# TRIM OF THE ROUTED CHIP AFTER THE TIMING ECO
# The ECO's rounds leave two things that no later round looks at: an SRAM output that the
# last round's setup repair loaded past its limit, and a clock window that the rounds
# after the clock rounds do not balance again. The trim reads the sign-off extraction of
# the rounds' result at the slow corner in func, where the clock targets are held, and
# mends both: SRAM output loads first, then clock pins earlier than the latest less
# 0.57 ns get delay in front of their leaf. Nets that it touches are rerouted as in the
# rounds (flow/tcl/eco.tcl).
set eco_corner [lindex $::env(CORNERS) 0]
set mode $::env(BRX_TRIM_MODE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(BRX_ECO_INPUT)
remove_fillers
brx_router_abstracts

set ::clock_tree_built 1
read_sdc $::env(BRX_ROOT)/constraints/brx_chip_$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef $::env(BRX_ECO_SPEF)
source $::env(BRX_FLOW_TCL)/clock_eco.tcl
utl::report "Trim in $mode at $eco_corner, before:"
report_worst_slack -max
report_worst_slack -min
report_tns

# SRAM OUTPUT LOADS
# The SRAM views allow 64 fF on an output. The rounds' repair_design left u_st2
# A_DOUT[11] over it (the last round's report before its repairs lists 0.067 against
# 0.064 pF), so the trim takes these outputs itself: one over 90% of the limit gets a
# buf_4 beside its pin that drives the rest of the net. The 10% covers the new stub and
# the buffer's input, which the trim estimates from placement.
set ::brx_sram_output_limit 0.064e-12
proc brx_trim_sram_outputs { share } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set scene [sta::cmd_scene]
  set count 0
  set worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set pin [sta::find_pin [brx_iterm_name $iterm]]
      set net [get_nets -of_objects $pin]
      set load [sta::Net_capacitance $net $scene max]
      set worst [expr { max($worst, $load) }]
      if { $load <= $share * $::brx_sram_output_limit } {
        continue
      }
      set loads {}
      foreach other [[$iterm getNet] getITerms] {
        if { $other != $iterm } {
          lappend loads [sta::find_pin [brx_iterm_name $other]]
        }
      }
      if { [llength $loads] == 0 } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [$inst getLocation] x y
      }
      set index $count
      while { [[ord::get_db_block] findInst sram_out_buf_$index] != "NULL" } {
        incr index
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name sram_out_buf_$index -net_name sram_out_net_$index
      utl::report [format "SRAM output %s: %.2f fF, buffered." [brx_iterm_name $iterm] [expr { $load * 1e15 }]]
      incr count
    }
  }
  utl::report [format "SRAM outputs: %d over %.1f fF buffered, the largest load was %.2f fF." \
    $count [expr { $share * $::brx_sram_output_limit * 1e15 }] [expr { $worst * 1e15 }]]
}

# CLOCK WINDOW
# The window is read as the clock tree report reads it (brx_clock_window in
# flow/tcl/clock_eco.tcl). Each leaf net with a clock pin earlier than the latest less the
# target gets one padding cell in front of it, as the clock round pads an early leaf,
# provided that its latest pin then stays a margin under the window's top (one buf_2 is
# 0.11 to 0.12 ns at the slow corner on the extraction) and that its flops have 0.3 ns of
# setup on the paths that they launch and 0.5 ns of hold on those that they capture at
# this corner, the bounds of the capture delay's buf_2 steps. SRAM clock pins are left where the clock round
# set them, 0.25 ns ahead of the flops' median.
set ::brx_trim_skew 0.57
proc brx_trim_leaf_timing { iterms } {
  set setup_out 1e9
  set hold_in 1e9
  foreach iterm $iterms {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if { [$other getNet] == "NULL" || [[$other getMTerm] getName] == "CLK" } {
        continue
      }
      set pin [sta::find_pin [brx_iterm_name $other]]
      if { [$other isOutputSignal] } {
        set slack [get_property $pin slack_max]
        if { $slack != "" } {
          set setup_out [expr { min($setup_out, $slack) }]
        }
      } elseif { [$other isInputSignal] } {
        set slack [get_property $pin slack_min]
        if { $slack != "" } {
          set hold_in [expr { min($hold_in, $slack) }]
        }
      }
    }
  }
  return [list $setup_out $hold_in]
}

proc brx_trim_clock_window { } {
  if { ![info exists ::brx_pad_count] } {
    set ::brx_pad_count 980000
  }
  set step 0.13
  lassign [brx_clock_window] earliest latest
  utl::report [format "Clock window before the trim: %.3f to %.3f ns, skew %.3f ns." \
    $earliest $latest [expr { $latest - $earliest }]]
  set floor [expr { $latest - $::brx_trim_skew }]
  set ceiling [expr { min($::brx_max_insertion, $latest) - $::brx_window_margin }]
  set padded 0
  set refused 0
  foreach leaf [brx_leaf_nets] {
    lassign $leaf net mean leaf_most root
    if { [llength $root] == 0 } {
      continue
    }
    # A leaf net that also feeds other pins is padded at its flops' clock pins, which
    # brx_leaf_nets then gives as the root, and a leaf net of flops alone at its driver.
    if { [llength $root] > 1 || [[$root getMTerm] getName] == "CLK" } {
      set candidates $root
    } else {
      set candidates [$net getITerms]
    }
    set pins {}
    set least 1e9
    set most -1e9
    foreach iterm $candidates {
      set master [[$iterm getInst] getMaster]
      if { [$iterm getIoType] == "INPUT" && [$master isSequential] && ![string match *gcp* [$master getName]] } {
        set insertion [brx_insertion [sta::find_pin [brx_iterm_name $iterm]]]
        if { $insertion != "" } {
          lappend pins $iterm
          set least [expr { min($least, $insertion) }]
          set most [expr { max($most, $insertion) }]
        }
      }
    }
    if { $least >= $floor } {
      continue
    }
    lassign [brx_trim_leaf_timing $pins] setup_out hold_in
    set name [[brx_net_driver $net] getInst]
    if { $most + $step > $ceiling || $setup_out < 0.3 || $hold_in < 0.5 } {
      utl::report [format "Clock trim: leaf %s (%d pins from %.3f ns, latest %.3f ns) not padded: setup out %.3f ns, hold in %.3f ns." \
        [$name getName] [llength $pins] $least $most $setup_out $hold_in]
      incr refused
      continue
    }
    if { [llength $root] == 1 } {
      brx_insert_cell sg13g2_buf_2 [list [sta::find_pin [brx_iterm_name [brx_padding_point $root]]]]
    } else {
      set loads {}
      foreach iterm $root {
        lappend loads [sta::find_pin [brx_iterm_name $iterm]]
      }
      brx_insert_cell sg13g2_buf_2 $loads
    }
    utl::report [format "Clock trim: leaf %s (%d pins from %.3f ns, latest %.3f ns) padded by a buf_2 in front of %d pins." \
      [$name getName] [llength $pins] $least $most [llength $root]]
    incr padded
  }
  lassign [brx_clock_window] earliest latest
  utl::report [format "Clock window after the trim: %d leaves padded, %d refused; %.3f to %.3f ns, skew %.3f ns on the estimate." \
    $padded $refused $earliest $latest [expr { $latest - $earliest }]]
}

# NET SIGNATURES, as in the rounds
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

set block [ord::get_db_block]
set before [brx_net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
switch $mode {
  func {
    if { $eco_corner != "slow" } {
      utl::error FLW 916 "The functional trim runs at the slow corner, where the clock targets are held."
    }
    brx_trim_sram_outputs 0.9
    brx_trim_clock_window
  }
  default {
    utl::error FLW 918 "Unknown trim mode $mode."
  }
}

# LEGALIZATION AND ROUTING, as in the rounds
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

set drc_report $::env(REPORTS_DIR)/trim_${mode}_${eco_corner}_drc.rpt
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
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/trim_${mode}_${eco_corner}_antennas.log]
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

utl::report "Trim in $mode at $eco_corner, after, with the touched nets estimated:"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::report "Trim result: $violations routing violations, $antenna_nets antenna violations."
if { $violations > 0 || $antenna_nets > 0 || ![design_is_routed] } {
  write_db $::env(RESULTS_DIR)/[file rootname $::env(BRX_ECO_OUTPUT)]_unclean.odb
  utl::error FLW 919 "Trim routing is not clean."
}
write_db $::env(RESULTS_DIR)/$::env(BRX_ECO_OUTPUT)
