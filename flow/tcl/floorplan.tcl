source $::env(BRX_FLOW_TCL)/setup.tcl

# NETLIST CLEAN-UP
# The clock divider's buffer carries the clk_half definition, so it must survive every
# buffer removal in the flow.
foreach inst [brx_find_cell "*u_clkrst/u_half_buf"] {
  $inst setDoNotTouch 1
}
remove_buffers
source $::env(BRX_FLOW_TCL)/scan.tcl

# CELL AREA
# Tie cells are counted as they will be once the flow has given each macro pin a tie of
# its own and each group of register pins a shared one (tie_share.tcl).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [lsearch -exact $tie_masters [$master getName]] >= 0 } {
    set ties 0
    set groups [dict create]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { [$load getInst] == $inst } {
          continue
        }
        set key [brx_tie_key [$master getName] $load]
        if { $key == "" } {
          incr ties
        } else {
          dict incr groups $key
        }
      }
    }
    dict for {key count} $groups {
      incr ties [expr { ($count + 7) / 8 }]
    }
    set area [expr { $area * max(1, $ties) }]
  }
  set cell_area [expr { $cell_area + $area }]
}

# OUTLINE
# The die and core were frozen with the RTL, so a later netlist keeps the pads, the bond
# order and the supply feed points. The row grid puts the core's corners on 0.48 um by
# 3.78 um.
set die [brx_setting outline 0]
set core_width [brx_setting outline 1]
set core_height [brx_setting outline 2]
set margin [brx_setting core_margin]
set pad_depth [expr { $::env(IO_LENGTH) + $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
set site_width 0.48
set row_height 3.78
set offset [expr { $pad_depth + $margin }]
set offset_x [expr { ceil($offset / $site_width) * $site_width }]
set offset_y [expr { ceil($offset / $row_height) * $row_height }]
if { 2 * $offset_x + $core_width > $die || 2 * $offset_y + $core_height > $die } {
  utl::error FLW 905 "The core and its pad margin do not fit the $die um die."
}
set macro_area 0.0
foreach entry $::brx_macros {
  lassign [brx_master_size [lindex $entry 1]] width height
  set macro_area [expr { $macro_area + $width * $height }]
}

# The plan must fit: every macro inside the core and clear of the pin edges facing it.
set plan [brx_macro_plan 0.0 0.0 $core_width $core_height]
dict for {name place} $plan {
  lassign $place x y orient width height
  if { $x < 0 || $y < 0 || $x + $width > $core_width || $y + $height > $core_height } {
    utl::error FLW 903 "Macro $name does not fit in the core."
  }
}
set eqd [dict get $plan u_eqd]
set dl3 [dict get $plan u_dl3]
if { [lindex $eqd 1] + [lindex $eqd 4] + [brx_setting pin_clearance] > [lindex $dl3 1] } {
  utl::error FLW 904 "u_eqd sits within the pin clearance of u_dl3."
}
set st1 [dict get $plan u_st1]
if { [lindex $st1 0] + [lindex $st1 3] + [brx_setting pin_clearance] > [lindex $eqd 0] } {
  utl::error FLW 906 "u_eqd sits within the pin clearance of u_st1."
}

# The north pair lies between the state pairs and the store, and its pin edge and the
# store's must both keep the clearance.
set store [dict get $plan u_bs0]
set dl2 [dict get $plan u_dl2]
if { [lindex $dl2 1] + [lindex $dl2 4] + [brx_setting pin_clearance] > [lindex $store 1] } {
  utl::error FLW 907 "The store's pin edge sits within the pin clearance of u_dl2 and u_dl3."
}
set st2 [dict get $plan u_st2]
if { [lindex $st2 1] + [lindex $st2 4] + [brx_setting pin_clearance] > [lindex $dl2 1] } {
  utl::error FLW 908 "The north pair's pin edge sits within the clearance of the state pairs."
}

set ::env(CORE_AREA) [list $offset_x $offset_y \
  [expr { $offset_x + $core_width }] [expr { $offset_y + $core_height }]]
set ::env(DIE_AREA) [list 0 0 $die $die]
set free [expr { $core_width * $core_height \
  - [brx_blocked_area $plan 0.0 0.0 $core_width $core_height] }]
utl::report [format "Cell area after scan replacement %.0f um2, macros %.0f um2" $cell_area $macro_area]
utl::report [format "Core %.2f x %.2f um, die %.0f um, utilization %.4f" \
  $core_width $core_height $die [expr { $cell_area / $free }]]
