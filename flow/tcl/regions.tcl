source $::env(BRX_FLOW_TCL)/setup.tcl
source $::env(BRX_FLOW_TCL)/capture.tcl

# SAMPLE CAPTURE REGION
# The DDR capture flops, the smp_clk multiplexer and the inverters that clock the
# falling-edge half are held beside the smp_clk pad, so that a short branch of their own
# keeps the capture clock under 1.0 ns at the slow corner.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set members [brx_capture_flops]
lappend members [brx_sample_clock_mux]
foreach flop [brx_capture_flops] {
  set driver [[$flop findITerm CLK] getNet]
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [string match *_inv_* [[[$iterm getInst] getMaster] getName]] } {
      lappend members [$iterm getInst]
    }
  }
}
set members [lsort -unique $members]
set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# The box is 60 um deep from the core's west edge, centred on the pad, and filled to 30%.
set core [$block getCoreArea]
set pad [[$block findInst u_pad_smp_clk] getBBox]
set depth 60.0
set height [expr { max(60.0, $area / 0.3 / $depth) }]
set centre [expr { ([$pad yMin] + [$pad yMax]) / 2.0 / $dbu }]
set region [odb::dbRegion_create $block sample_capture]
odb::dbBox_create $region [$core xMin] [expr { round(($centre - $height / 2.0) * $dbu) }] \
  [expr { [$core xMin] + round($depth * $dbu) }] [expr { round(($centre + $height / 2.0) * $dbu) }]
set group [odb::dbGroup_create $region sample_capture]
foreach inst $members {
  $group addInst $inst
}
utl::report [format "Sample capture region: %d cells, %.0f um2, %.0f x %.0f um" \
  [llength $members] $area $depth $height]
