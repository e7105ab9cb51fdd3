proc fail {message} {
  puts "capture-delay: FAIL: $message"
  exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
set case [expr {[info exists ::env(CAPTURE_DELAY_CASE)] ? $::env(CAPTURE_DELAY_CASE) : "$root/tests/cases/capture_delay"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# CASE
foreach file [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/setRC.tcl $case/case.def $case/case.sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $case/case.def
read_sdc $case/case.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

set ::env(BRX_FLOW_TCL) $root/flow/tcl
set ::env(BRX_FLOOR_SETTINGS) $root/flow/floorplan.cfg
set ::env(BRX_ECO_MODE) func
source $root/flow/tcl/setup.tcl
source $root/flow/tcl/clock_eco.tcl

# late_reg is short of setup, and the limits are set so that its clock pin sits first at
# the insertion limit and then at the end of the skew window. Neither may take a buf_2.
lassign [brx_clock_window] earliest latest
set late [brx_insertion [sta::find_pin late_reg/CLK]]
set slack [get_property [sta::find_pin late_reg/D] slack_max]
puts [format "capture-delay: clock window %.3f to %.3f ns, late_reg/CLK at %.3f ns, late_reg/D setup slack %.3f ns" \
  $earliest $latest $late $slack]
if {$slack >= 0.1 || $late <= $earliest} {
  fail "the case does not hold late_reg short of setup after the earliest clock pin"
}
foreach {limit insertion skew} [list "insertion limit" $late 10.0 "skew window" 10.0 [expr {$late - $earliest}]] {
  set ::brx_max_insertion $insertion
  set ::brx_max_skew $skew
  set short [brx_capture_delay 0.1]
  set added [llength [brx_find_cell clkpad_*]]
  if {$added > 0} {
    fail [format "%d buf_2 added at the %s, late_reg/CLK moved from %.3f to %.3f ns" \
      $added $limit $late [brx_insertion [sta::find_pin late_reg/CLK]]]
  }
  if {![dict exists $short late_reg]} {
    fail "late_reg at the $limit is not left to the data path"
  }
}

# The data path repair then takes what the clock could not.
brx_repair_short $short 0.0
set slack [get_property [sta::find_pin late_reg/D] slack_max]
if {$slack < 0.1} {
  fail [format "the data path repair left late_reg/D at %.3f ns" $slack]
}
puts [format "capture-delay: PASS (no buf_2 at the insertion limit or the skew window's end, late_reg/D then %.3f ns after the data path repair)" $slack]
