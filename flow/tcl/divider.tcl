# HALF-RATE DIVIDER
# The toggle flop, its feedback inverter and its buffer are kept beside the clk_half
# multiplexer, so that clk_half does not cross the core before its own tree starts.
proc brx_driver { iterm } {
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return ""
}

proc brx_move_divider { } {
  set half_buffer [brx_find_cell "*u_clkrst/u_half_buf"]
  set half_mux [brx_find_cell "*u_clkrst/u_half_clk_mux/u_mux"]
  if { [llength $half_buffer] != 1 || [llength $half_mux] != 1 } {
    utl::error FLW 961 "The clk_half divider's buffer or multiplexer was not found."
  }
  set toggle [brx_driver [$half_buffer findITerm A]]
  set feedback [brx_driver [$toggle findITerm D]]
  set members [list $toggle $half_buffer]
  if { $feedback != "" && [string match *_inv_* [[$feedback getMaster] getName]] } {
    lappend members $feedback
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$half_mux getLocation] x y
  set offset 0
  foreach inst $members {
    incr offset [expr { round(-6.0 * $dbu) }]
    $inst setLocation [expr { $x + $offset }] $y
    $inst setPlacementStatus PLACED
  }

  # Repeaters that placement put between the divider and the multiplexer would now take
  # clk_half out and back across the core (600 um and 3 ns in run 09), so they go.
  set source [[$half_buffer findITerm X] getNet]
  set mux_input [$half_mux findITerm A0]
  set repeaters {}
  set driver [brx_driver $mux_input]
  while { $driver != "" && $driver != $half_buffer } {
    set output [[$driver findITerm X] getNet]
    if { ![string match *_buf_* [[$driver getMaster] getName]] || [llength [$output getITerms]] != 2 } {
      utl::error FLW 962 "The clk_half divider reaches its multiplexer through [$driver getName]."
    }
    lappend repeaters $driver
    set driver [brx_driver [$driver findITerm A]]
  }
  if { [llength $repeaters] > 0 } {
    $mux_input disconnect
    $mux_input connect $source
    foreach repeater $repeaters {
      set output [[$repeater findITerm X] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $output
    }
  }
  utl::report "Moved [llength $members] divider cells beside [$half_mux getName] at [expr { $x / $dbu }] [expr { $y / $dbu }] um, [llength $repeaters] repeaters removed."
}
