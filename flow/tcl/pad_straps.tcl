source $::env(BRX_FLOW_TCL)/setup.tcl

# PAD STRAPS ON THE NORTH AND SOUTH SIDES
# The ring reaches the pad ring's supply rails by its own straps on the west and east
# sides only. On the north and south sides the ring runs on TopMetal2 and the pads' rails
# on TopMetal1, and the ring's pad connection draws nothing, so the core supply pads there
# are joined to their rings here. In a pad, vdd lies 140 to 158 um and vss 160 to 178 um
# from the outer edge on TopMetal1, with TopMetal2 free above 132.5 um. VDD's ring is the
# outer one: its straps run on TopMetal2 from the ring down to a via array on the pad's
# vdd rail. VSS straps run on TopMetal1 from the pad's vss rail under the VDD ring up to a
# via array on the VSS ring.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::brx_strap_dbu [$tech getDbUnitsPerMicron]
set ::brx_strap_via [$tech findVia TopVia2EWNS]
set core [$block getCoreArea]

proc brx_um { value } {
  return [expr { round($value * $::brx_strap_dbu) }]
}

# Cuts at the kit's via pitch of 1.96 um, 0.95 um inside the overlap for the enclosure.
proc brx_via_array { swire x1 y1 x2 y2 } {
  set pitch [brx_um 1.96]
  set margin [brx_um 0.95]
  for { set x [expr { $x1 + $margin }] } { $x <= $x2 - $margin } { incr x $pitch } {
    for { set y [expr { $y1 + $margin }] } { $y <= $y2 - $margin } { incr y $pitch } {
      odb::dbSBox_create $swire $::brx_strap_via $x $y STRIPE
    }
  }
}

# Whether a box comes within the clearance of a shape of the other supply net on a layer.
proc brx_crosses_other { net layer x1 y1 x2 y2 clearance } {
  set block [ord::get_db_block]
  foreach other [list [$block findNet VDD] [$block findNet VSS]] {
    if { $other == $net } {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set cut [$box getTechVia]
          if { $cut == "NULL" } {
            set cut [$box getBlockVia]
          }
          if { [$cut getTopLayer] != $layer && [$cut getBottomLayer] != $layer } {
            continue
          }
        } elseif { [$box getTechLayer] != $layer } {
          continue
        }
        if { [$box xMax] + $clearance > $x1 && [$box xMin] - $clearance < $x2
             && [$box yMax] + $clearance > $y1 && [$box yMin] - $clearance < $y2 } {
          return 1
        }
      }
    }
  }
  return 0
}

# The ring's side rail of a net, north or south.
proc brx_side_rail { net side } {
  set block [ord::get_db_block]
  set middle [expr { ([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2 }]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getWireShapeType] != "RING" || [$box getDX] < [$box getDY] } {
        continue
      }
      if { ($side == "south") == ([$box yMin] < $middle) } {
        return $box
      }
    }
  }
  utl::error FLW 931 "No [$net getName] ring rail on the $side side."
}

set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set clearance [brx_um 2.0]
set count 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net [$block findNet VDD] }
    sg13g2_IOPadVss { set net [$block findNet VSS] }
    default { continue }
  }
  set pad [$inst getBBox]
  if { [$pad yMax] <= [$core yMin] } {
    set side south
  } elseif { [$pad yMin] >= [$core yMax] } {
    set side north
  } else {
    continue
  }
  set rail [brx_side_rail $net $side]

  # Rail rows of the pad, from its outer edge
  if { [$net getName] == "VDD" } {
    lassign {140.0 158.0} row_from row_to
    set layer $top2
  } else {
    lassign {160.0 178.0} row_from row_to
    set layer $top1
  }
  if { $side == "south" } {
    set pad_y1 [expr { [$pad yMin] + [brx_um $row_from] }]
    set pad_y2 [expr { [$pad yMin] + [brx_um $row_to] }]
  } else {
    set pad_y1 [expr { [$pad yMax] - [brx_um $row_to] }]
    set pad_y2 [expr { [$pad yMax] - [brx_um $row_from] }]
  }
  set y1 [expr { min($pad_y1, [$rail yMin]) }]
  set y2 [expr { max($pad_y2, [$rail yMax]) }]

  # Four straps 10 um wide across the pad, each left out where it would meet the other net
  set swire [odb::dbSWire_create $net ROUTED]
  foreach offset {10.0 25.0 40.0 55.0} {
    set x1 [expr { [$pad xMin] + [brx_um $offset] }]
    set x2 [expr { $x1 + [brx_um 10.0] }]
    if { [brx_crosses_other $net $layer $x1 $y1 $x2 $y2 $clearance] } {
      continue
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    if { $layer == $top2 } {
      brx_via_array $swire $x1 $pad_y1 $x2 $pad_y2
    } else {
      brx_via_array $swire $x1 [$rail yMin] $x2 [$rail yMax]
    }
    incr count
  }
}
utl::report "Drew $count straps from the north and south core supply pads to their rings."
