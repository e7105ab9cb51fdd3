source $::env(BRX_FLOW_TCL)/setup.tcl

# STRAP CUTS
# Where a core grid stripe meets the north or south ring under a pad strap, the strap's
# via array overlaps the grid's own, and the merged cuts break TopVia2's width and
# spacing rules (TV2.a and TV2.b in run 08). Strap cuts that overlap another via of their
# net on the same cut layer are taken out before the final database and DEF are written.
proc brx_cut_layer { box } {
  set via [$box getTechVia]
  if { $via == "NULL" } {
    set via [$box getBlockVia]
  }
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if { $layer != "NULL" && [$layer getType] == "CUT" } {
      return [$layer getName]
    }
  }
  return ""
}

set removed 0
foreach name {VDD VSS} {
  set vias {}
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set strap [expr { [$box getTechVia] != "NULL" && [[$box getTechVia] getName] == "TopVia2EWNS" }]
        lappend vias [list $box [brx_cut_layer $box] $strap]
      }
    }
  }
  set doomed {}
  foreach entry $vias {
    lassign $entry box layer strap
    if { !$strap } {
      continue
    }
    foreach other $vias {
      lassign $other other_box other_layer other_strap
      if { $other_strap || $other_layer != $layer } {
        continue
      }
      if { [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
           && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin] } {
        lappend doomed $box
        break
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
    incr removed
  }
}
utl::report "Removed $removed strap cuts that overlapped the grid's via arrays."
