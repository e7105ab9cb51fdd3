# Prints the [power] feed points of the core supply nets for signoff/brx_chip.toml. The
# ring reaches the pad ring's supply rails by straps beside each core supply pad, and the
# point nearest each pad, at the strap's outer end, stands for that pad.
read_db $::env(POWER_SOURCES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach {net_name pattern} {VDD u_pad_vdd_* VSS u_pad_vss_*} {
  set net [$block findNet $net_name]

  # Straps that leave the core towards the pads
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getWireShapeType] != "STRIPE" } {
        continue
      }
      if { [$box xMin] < [$core xMin] - 20 * $dbu || [$box xMax] > [$core xMax] + 20 * $dbu
           || [$box yMin] < [$core yMin] - 20 * $dbu || [$box yMax] > [$core yMax] + 20 * $dbu } {
        lappend straps $box
      }
    }
  }

  set points {}
  foreach inst [lsort [$block getInsts]] {
    if { ![string match $pattern [$inst getName]] } {
      continue
    }
    set pad [$inst getBBox]
    set pad_x [expr { ([$pad xMin] + [$pad xMax]) / 2.0 }]
    set pad_y [expr { ([$pad yMin] + [$pad yMax]) / 2.0 }]
    set best ""
    set best_distance 1e30
    foreach box $straps {
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
      set distance [expr { hypot($x - $pad_x, $y - $pad_y) }]
      if { $distance < $best_distance } {
        set best $box
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      puts stderr "no $net_name strap leaves the core towards [$inst getName]"
      exit 1
    }
    set x [expr { ([$best xMin] + [$best xMax]) / 2.0 }]
    set y [expr { ([$best yMin] + [$best yMax]) / 2.0 }]
    if { [$best xMax] > [$core xMax] } {
      set x [expr { [$best xMax] - $dbu }]
    } elseif { [$best xMin] < [$core xMin] } {
      set x [expr { [$best xMin] + $dbu }]
    } elseif { [$best yMax] > [$core yMax] } {
      set y [expr { [$best yMax] - $dbu }]
    } else {
      set y [expr { [$best yMin] + $dbu }]
    }
    lappend points [format {["%s", %.2f, %.2f]} [[$best getTechLayer] getName] \
      [expr { $x / $dbu }] [expr { $y / $dbu }]]
    puts stderr [format "%s: %s strap %.0f um from the pad's centre" [$inst getName] $net_name \
      [expr { $best_distance / $dbu }]]
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
