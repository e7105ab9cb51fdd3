# CLOCK FANOUT
# The tree builder left the SPI event clock's root buffer driving 32 buffers (run 08),
# against the kit's fanout limit of 8. Any clock net above the limit gets a level of
# buffers here, each driving at most eight of the net's sinks, grouped by location.
set block [ord::get_db_block]
set limit 8
set split 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if { $driver == "" || [llength $sinks] <= $limit } {
    continue
  }

  # Sinks in columns by x, then rows by y, one group a cell of at most eight.
  set groups [expr { ([llength $sinks] + $limit - 1) / $limit }]
  set columns [expr { int(ceil(sqrt($groups))) }]
  set keyed {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend keyed [list $x $y $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set per_column [expr { int(ceil(double([llength $keyed]) / $columns)) }]
  set master [[$driver getInst] getMaster]
  if { ![string match *_buf_* [$master getName]] } {
    set master [[ord::get_db] findMaster sg13g2_buf_8]
  }
  for { set first 0 } { $first < [llength $keyed] } { incr first $per_column } {
    set column [lsort -integer -index 1 [lrange $keyed $first [expr { $first + $per_column - 1 }]]]
    for { set start 0 } { $start < [llength $column] } { incr start $limit } {
      set group [lrange $column $start [expr { $start + $limit - 1 }]]
      set buffer [odb::dbInst_create $block $master "clkbuf_split_$split"]
      set branch [odb::dbNet_create $block "clknet_split_$split"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry x y sink
        $sink disconnect
        $sink connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      incr split
    }
  }
  utl::report "Split [$net getName]: [llength $sinks] sinks under [expr { ($split) }] buffers so far."
}
