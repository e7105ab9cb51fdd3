source $::env(BRX_FLOW_TCL)/setup.tcl

# MACRO PLACEMENT
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lx [expr { double([$core xMin]) / $dbu }]
set ly [expr { double([$core yMin]) / $dbu }]
set ux [expr { double([$core xMax]) / $dbu }]
set uy [expr { double([$core yMax]) / $dbu }]
set plan [brx_macro_plan $lx $ly $ux $uy]

# Each macro goes onto the site grid across, away from the core's centre line so that the
# corridor keeps its width, and down onto the row grid, which keeps the north row inside
# the core and lets rows end cleanly at every halo. place_macro is not used, since it
# checks a rotated macro against its unrotated outline.
set site_width 0.48
set row_height 3.78
foreach entry $::brx_macros {
  lassign $entry name master
  set inst [brx_find_macro $name $master]
  lassign [dict get $plan $name] x y orient width
  set sites [expr { ($x - $lx) / $site_width }]
  if { $x + $width / 2.0 < ($lx + $ux) / 2.0 } {
    set x [expr { $lx + floor($sites + 1e-6) * $site_width }]
  } else {
    set x [expr { $lx + ceil($sites - 1e-6) * $site_width }]
  }
  if { $x + $width > $ux + 1e-6 } {
    set x [expr { $x - $site_width }]
  }
  set y [expr { $ly + floor(($y - $ly) / $row_height + 1e-6) * $row_height }]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus LOCKED
  utl::report [format "Placed %-10s %-32s %-5s at %8.2f %8.2f" $name [brx_name $inst] $orient $x $y]
}

# KEEP-OUT
# No rows are left within a halo of any macro, so neither placement nor later repair can
# put a cell there.
set halo [brx_setting halo]
cut_rows -halo_width_x $halo -halo_width_y $halo
