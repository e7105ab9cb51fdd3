source $::env(BRX_FLOW_TCL)/setup.tcl
source $::env(BRX_FLOW_TCL)/capture.tcl
source $::env(BRX_FLOW_TCL)/divider.tcl

# SAMPLE CAPTURE BRANCH
# The tree builder balances the capture flops with the whole smp_clk domain, which puts
# them behind the full depth of its tree. They are moved to a branch of their own, one
# buffer for each eight clock pins straight from the multiplexer, to keep their clock
# under 1.0 ns at the slow corner. The falling-edge half keeps its own inverter.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set mux_net [[[brx_sample_clock_mux] findITerm X] getNet]
set sinks {}
set emptied {}
foreach flop [brx_capture_flops] {
  set clock [$flop findITerm CLK]
  set driver ""
  foreach iterm [[$clock getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { [string match *_inv_* [[$driver getMaster] getName]] } {
    lappend sinks [$driver findITerm A]
  } else {
    lappend sinks $clock
  }
}
set keyed {}
foreach sink $sinks {
  lassign [[$sink getInst] getLocation] x y
  lappend keyed [list $y $x "[[$sink getInst] getName]/[[$sink getMTerm] getName]" $sink]
}
set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique -index 2 $keyed]]]
for { set first 0 } { $first < [llength $keyed] } { incr first 8 } {
  set group [lrange $keyed $first [expr { $first + 7 }]]
  set index [expr { $first / 8 }]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sample_capture_$index"]
  set net [odb::dbNet_create $block "clknet_sample_capture_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $mux_net
  [$buffer findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    set sink [lindex $entry 3]
    set old [$sink getNet]
    $sink disconnect
    $sink connect $net
    lappend emptied $old
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
  $buffer setPlacementStatus PLACED
}

# Tree buffers left without a load are removed.
foreach net [brx_by_name $emptied] {
  if { [llength [$net getITerms]] == 1 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
  }
}
utl::report "Moved [llength $keyed] capture clock pins to [expr { ([llength $keyed] + 7) / 8 }] buffers beside the multiplexer."

# HALF-RATE DIVIDER
brx_move_divider

source $::env(BRX_FLOW_TCL)/clock_split.tcl

# FALLING-EDGE BRANCHES, TRUNK AND HALF-RATE MULTIPLEXER
source $::env(BRX_FLOW_TCL)/clock_balance.tcl
brx_falling_branch *u_clkrst/u_smp_clk_mux/u_mux smp_clk
brx_falling_branch *u_clkrst/u_spi_clk_mux/u_mux spi_sck
brx_falling_branch *u_clkrst/u_half_clk_mux/u_mux clk_half
brx_clock_trunk
brx_buffer_half_mux
brx_half_branch
brx_toggle_mux

# CONSTRAINTS ON THE TREE
# The flow drops SDC_FILE before this hook, so the constraints are read again from the
# project's own copy, now with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(BRX_SDC)
set_propagated_clock [all_clocks]
source $::env(BRX_FLOW_TCL)/tree_adjust.tcl
brx_pad_latency
source $::env(BRX_FLOW_TCL)/repair_exceptions.tcl
estimate_parasitics -placement

# SCAN ENABLE AND TEST MODE
# The functional constraints hold scan_en and test_mode constant, and repair leaves a
# constant net alone, so the scan enable reached 9,081 pins without a buffer (run 08) and
# test_mode had a 2.86 ns slew (run 09). Both are buffered here against the fanout, slew
# and capacitance limits with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
source $::env(BRX_FLOW_TCL)/scan_fall.tcl

# TIMING REPAIR
# Setup and hold are repaired on the built tree at both corners, with the hold margin of
# the settings. The scan links inside each clock domain are timed here too, so their hold
# is repaired with the functional paths.
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Flops that legalization moved away from their leaf buffers get one of their own.
estimate_parasitics -placement
brx_clock_stragglers
detailed_placement
check_placement -verbose
brx_global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
