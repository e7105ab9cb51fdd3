source $::env(BRX_FLOW_TCL)/setup.tcl

# SRAM OUTPUT REGISTERS
# Each SRAM output drives one register, planned beside its pin because the read access
# leaves little of the cycle. Timing-driven placement pulls the register towards its
# loads instead, across the macro in run 09 (u_st0 A_DOUT[16] drove 113 fF), so after
# global placement every such register is moved just outside the halo, level with its
# pin. Four staggered columns or rows keep the legalizer's moves short.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gap [expr { round(([brx_setting halo] + 2.0) * $dbu) }]
set step_x [expr { round(14.4 * $dbu) }]
set step_y [expr { round(3.78 * $dbu) }]
set moved 0
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$macro getBBox]
  set index 0
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { ![string match {[AB]_DOUT*} $pin] || $net == "NULL" } {
      continue
    }
    set flop ""
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { [[$load getMTerm] getName] == "D" && [[$inst getMaster] isSequential] } {
        set flop $inst
      }
    }
    if { $flop == "" } {
      continue
    }

    # The pin's edge is the macro edge nearest to it.
    set pin_box [$iterm getBBox]
    set px [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set py [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set distance [dict create \
      west [expr { $px - [$box xMin] }] east [expr { [$box xMax] - $px }] \
      south [expr { $py - [$box yMin] }] north [expr { [$box yMax] - $py }]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    set lane [expr { $index % 4 }]
    switch $edge {
      west  { set x [expr { [$box xMin] - $gap - ($lane + 1) * $step_x }]; set y $py }
      east  { set x [expr { [$box xMax] + $gap + $lane * $step_x }]; set y $py }
      south { set x $px; set y [expr { [$box yMin] - $gap - ($lane + 1) * $step_y }] }
      north { set x $px; set y [expr { [$box yMax] + $gap + $lane * $step_y }] }
    }
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    incr index
    incr moved
  }
}
utl::report "Moved $moved SRAM output registers beside their pins."
