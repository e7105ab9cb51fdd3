source $::env(BRX_FLOW_TCL)/setup.tcl
source $::env(BRX_FLOW_TCL)/capture.tcl

# SAMPLE CAPTURE CLUSTER
# The DDR capture flops, the smp_clk multiplexer and the inverters that clock the
# falling-edge half are moved beside the smp_clk pad after global placement, so that a
# short branch of their own keeps the capture clock under 1.0 ns at the slow corner. A
# placement region would serve too, but timing-driven placement then stops in buffering
# the sample domain's reset (RSZ-2008).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set members [brx_capture_flops]
lappend members [brx_sample_clock_mux]
foreach flop [brx_capture_flops] {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match *_inv_* [[[$iterm getInst] getMaster] getName]] } {
      lappend members [$iterm getInst]
    }
  }
}
set members [brx_by_name $members]

# Five columns 10 um apart from the core's west edge, every second row, centred on the pad
set core [$block getCoreArea]
set pad [[$block findInst u_pad_smp_clk] getBBox]
set row [expr { round(3.78 * $dbu) }]
set rows [expr { ([llength $members] + 4) / 5 }]
set bottom [expr { ([$pad yMin] + [$pad yMax]) / 2 - $rows * $row }]
set index 0
foreach inst $members {
  set x [expr { [$core xMin] + round((2 + 10 * ($index % 5)) * $dbu) }]
  set y [expr { $bottom + 2 * $row * ($index / 5) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
utl::report "Moved [llength $members] sample capture cells beside the smp_clk pad."
