# TIE CELLS AT MACRO PINS
# The SRAMs' mask and test inputs are tied, one tie cell a pin, and the placer left the
# ties up to 500 um from their pins, which gave 5 ns slews on the macros' inputs in run 08.
# A constant net is not repaired, so each tie is moved to its pin, just outside the
# macro's halo, before legalization.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr { round(([brx_setting halo] + 2.0) * $dbu) }]
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] ni {sg13g2_tiehi sg13g2_tielo} } {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      foreach other [[$iterm getNet] getITerms] {
        if { [$other getInst] != $inst } {
          lappend loads $other
        }
      }
    }
  }
  if { [llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock] } {
    continue
  }
  set pin [[lindex $loads 0] getBBox]
  set px [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set py [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set box [[[lindex $loads 0] getInst] getBBox]
  set sides [list \
    [list [expr { $py - [$box yMin] }] $px [expr { [$box yMin] - $halo - [$master getHeight] }]] \
    [list [expr { [$box yMax] - $py }] $px [expr { [$box yMax] + $halo }]] \
    [list [expr { $px - [$box xMin] }] [expr { [$box xMin] - $halo - [$master getWidth] }] $py] \
    [list [expr { [$box xMax] - $px }] [expr { [$box xMax] + $halo }] $py]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  set x [expr { max([$core xMin], min($x, [$core xMax] - [$master getWidth])) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - [$master getHeight])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::report "Moved $moved tie cells to their macro pins."
