# SCAN ENABLE AT FALLING-EDGE FLOPS
# In shift the tester may change scan_en 20 ns after a rising edge, which is when the
# falling-edge flops capture, so their scan enable has only the clock's insertion delay
# to arrive in. Through the general scan-enable tree it took 4.7 ns at the slow corner,
# 3.5 ns too long (run 08). These flops get a chain of their own from the pad instead,
# one buf_8 at the pad and one every 400 um or less, with their old tree leaves removed.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pad [$block findInst u_pad_scan_en]
set root [[$pad findITerm p2c] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set spacing [expr { 400 * $dbu }]
set radius [expr { 150 * $dbu }]

# Flops whose clock pin is driven by an inverter, in clusters of nearby flops.
set clusters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock [$inst findITerm CLK]
  set enable [$inst findITerm SCE]
  if { ![$master isSequential] || $clock == "NULL" || $enable == "NULL" || [$clock getNet] == "NULL" } {
    continue
  }
  set driver ""
  foreach iterm [[$clock getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || ![string match *_inv_* [[$driver getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set placed 0
  for { set index 0 } { $index < [llength $clusters] } { incr index } {
    lassign [lindex $clusters $index] cx cy members
    if { abs($x - $cx) + abs($y - $cy) < $radius } {
      lappend members $enable
      lset clusters $index [list $cx $cy $members]
      set placed 1
      break
    }
  }
  if { !$placed } {
    lappend clusters [list $x $y [list $enable]]
  }
}

# Chain from the pad pin to each cluster, first along y and then along x.
set pin [[$pad findITerm p2c] getBBox]
set start_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
set start_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
set emptied {}
set count 0
foreach cluster $clusters {
  lassign $cluster cx cy members
  set sum_x 0
  set sum_y 0
  foreach enable $members {
    lassign [[$enable getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set end_x [expr { $sum_x / [llength $members] }]
  set end_y [expr { $sum_y / [llength $members] }]
  set length [expr { abs($end_y - $start_y) + abs($end_x - $start_x) }]
  set stages [expr { int(ceil(double($length) / $spacing)) + 1 }]
  set net $root
  set chunks {}
  for { set first 0 } { $first < [llength $members] } { incr first 8 } {
    lappend chunks [lrange $members $first [expr { $first + 7 }]]
  }
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set along [expr { $length * ($stage - 1) / double(max(1, $stages - 1)) }]
    set rise [expr { abs($end_y - $start_y) }]
    if { $along <= $rise } {
      set x $start_x
      set y [expr { $start_y + ($end_y > $start_y ? 1 : -1) * $along }]
    } else {
      set x [expr { $start_x + ($end_x > $start_x ? 1 : -1) * ($along - $rise) }]
      set y $end_y
    }

    # The last stage has a buffer for each eight flops, against the fanout limit.
    set outputs {}
    set level [list {}]
    if { $stage == $stages } {
      set level $chunks
    }
    foreach chunk $level {
      set buffer [odb::dbInst_create $block $buffer_master "scan_en_fall_$count"]
      set output [odb::dbNet_create $block "scan_en_fall_net_$count"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr { round($x) }] [expr { round($y) }]
      $buffer setPlacementStatus PLACED
      lappend outputs $output
      incr count
    }
    set net [lindex $outputs 0]
  }
  foreach chunk $chunks output $outputs {
    foreach enable $chunk {
      lappend emptied [$enable getNet]
      $enable disconnect
      $enable connect $output
    }
  }
  utl::report "Scan enable to [llength $members] falling-edge flops through $stages buffers over [expr { $length / $dbu }] um."
}

# Scan-enable buffers left without a load are removed, up the tree.
while { [llength $emptied] > 0 } {
  set net [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || $driver == "" || [llength [$net getBTerms]] > 0
       || ![string match *_buf_* [[$driver getMaster] getName]] } {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbNet_destroy $net
  odb::dbInst_destroy $driver
  lappend emptied $input
}
