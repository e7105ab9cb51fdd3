# SETTINGS
# ORFS sources the hooks inside procedures, so shared state lives in the global namespace.
proc brx_read_settings { } {
  set path $::env(BRX_FLOOR_SETTINGS)
  set ::brx_macros {}
  set ::brx_pads {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    switch -- $key {
      macro {
        set ::brx_wrapper([lindex $words 1]) [lindex $words 2]
        lappend ::brx_macros [concat [lindex $words 1] [lrange $words 3 end]]
      }
      pads {
        dict set ::brx_pads [lindex $words 1] [lrange $words 2 end]
      }
      default {
        set ::brx_setting($key) [lrange $words 1 end]
      }
    }
  }
  close $channel
}

proc brx_setting { key { index 0 } } {
  return [lindex $::brx_setting($key) $index]
}

brx_read_settings

# QUERIES
# Flat names keep the hierarchy with escaped dividers and brackets (u_core\/g_bank\[0\]...).
proc brx_name { inst } {
  regsub -all {\\(.)} [$inst getName] {\1} name
  return $name
}

# Macros sit inside wrappers inside units, so they are found by master and by the name of
# the wrapper that holds them, wherever the hierarchy puts it.
proc brx_find_macro { name master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != $master } {
      continue
    }
    if { [lindex [split [brx_name $inst] /] end-1] == $::brx_wrapper($name) } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one $master in $::brx_wrapper($name), found [llength $found]."
  }
  return [lindex $found 0]
}

# A handle names the object by its address, which changes from one session to the next.
# Lists of handles are put in name order before their order can matter, since sorting the
# handles themselves gave two runs of the same inputs a different placement.
proc brx_by_name { objects } {
  set keyed {}
  foreach object $objects {
    lappend keyed [list [$object getName] $object]
  }
  set ordered {}
  foreach entry [lsort -unique -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc brx_find_cell { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [brx_name $inst]] } {
      lappend found $inst
    }
  }
  return $found
}

# The divider's buffer is kept from buffer removal by dont-touch, which also hides it from
# global connection, so it is released for that step alone.
proc brx_global_connect { } {
  set kept [brx_find_cell "*u_clkrst/u_half_buf"]
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

proc brx_master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# MACRO PLAN
# Offsets from the core's lower edge rounded to the row grid, on which macros.tcl puts
# every macro, so that a macro placed there keeps its clearance.
proc brx_row_up { ly offset } {
  return [expr { $ly + ceil($offset / 3.78 - 1e-6) * 3.78 }]
}

proc brx_row_down { ly offset } {
  return [expr { $ly + floor($offset / 3.78 + 1e-6) * 3.78 }]
}

# Returns name {x y orient width height} for every macro, as placed in a core box (um).
proc brx_macro_plan { lx ly ux uy } {
  set halo [brx_setting halo]
  set pin_clearance [brx_setting pin_clearance]
  set clearance [expr { $pin_clearance + 10.0 }]
  set corridor [brx_setting corridor]
  set back [brx_setting back_to_back]
  set east_channel [brx_setting east_channel]
  set equalizer_zone [brx_setting equalizer_zone]
  set cx [expr { ($lx + $ux) / 2.0 }]

  foreach entry $::brx_macros {
    lassign $entry name master orient
    lassign [brx_master_size $master] width height
    if { $orient == "R90" || $orient == "R270" } {
      set size($name) [list $height $width]
    } else {
      set size($name) [list $width $height]
    }
    set orientation($name) $orient
  }

  # Backlog store: a row on the north edge, split around the clock corridor's axis, its
  # pin edge facing south. The store is written and read only by the scheduler, its read
  # over two cycles, so its nets can take the corridor. Placed under the north pair (run
  # 28), it walled that pair's logic into a 100 um channel: the estimator's multiplier
  # spread from its operands in the north-west corner to the corridor and back, and no
  # vertical layer crosses an SRAM.
  lassign $size(u_bs0) store_width store_height
  set x(u_bs0) [expr { $cx - $corridor / 2.0 - $store_width }]
  set x(u_bs1) [expr { $cx + $corridor / 2.0 }]
  set y(u_bs0) [brx_row_down $ly [expr { $uy - $ly - $store_height }]]
  set y(u_bs1) $y(u_bs0)

  # Delay line: a pair on the south edge and a pair under the store, around the clock
  # corridor, each with its pin edge facing the centre. The north pair's back faces the
  # store's pin edge across the pin clearance.
  lassign $size(u_dl0) dl_width dl_height
  set x(u_dl0) [expr { $cx - $corridor / 2.0 - $dl_width }]
  set x(u_dl1) [expr { $cx + $corridor / 2.0 }]
  set x(u_dl2) $x(u_dl0)
  set x(u_dl3) $x(u_dl1)
  set y(u_dl0) $ly
  set y(u_dl1) $ly
  set y(u_dl2) [brx_row_down $ly [expr { $y(u_bs0) - $ly - $pin_clearance - $dl_height }]]
  set y(u_dl3) $y(u_dl2)

  # Detector state: upright pair in the middle of the west half, just clear of the south
  # pair's pin edge, so that the north pair's pin edge clears it
  lassign $size(u_st2) st_width st_height
  set west_centre [expr { ($lx + $cx) / 2.0 }]
  set x(u_st2) [expr { $west_centre - $back / 2.0 - $st_width }]
  set x(u_st3) [expr { $west_centre + $back / 2.0 }]
  set y(u_st2) [brx_row_up $ly [expr { $dl_height + $pin_clearance }]]
  set y(u_st3) $y(u_st2)

  # Equalizer taps: upright in the south-east corner, leaving a channel for the soft-bit
  # port at the east edge
  lassign $size(u_tap) tap_width tap_height
  set x(u_tap) [expr { $ux - $east_channel - $tap_width }]
  set y(u_tap) $ly

  # Loop state: upright pair west of the equalizer zone, level with the detector's pair
  set x(u_st1) [expr { $x(u_tap) - $equalizer_zone - $st_width }]
  set x(u_st0) [expr { $x(u_st1) - $back - $st_width }]
  set y(u_st0) $y(u_st2)
  set y(u_st1) $y(u_st2)

  # Equalizer delay line: over the taps, short of the east edge by a halo, with its pin
  # edge clear of the taps and its side clear of the loop state's pin edge
  lassign $size(u_eqd) eqd_width eqd_height
  set x(u_eqd) [expr { $ux - $eqd_width - $halo }]
  set y(u_eqd) [expr { $y(u_tap) + $tap_height + $clearance }]

  set plan {}
  foreach entry $::brx_macros {
    set name [lindex $entry 0]
    lassign $size($name) width height
    dict set plan $name [list $x($name) $y($name) $orientation($name) $width $height]
  }
  return $plan
}

# Area of the union of rectangles {x1 y1 x2 y2}, by strips between distinct x edges.
proc brx_union_area { rects } {
  set edges {}
  foreach rect $rects {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -real -unique $edges]
  set area 0.0
  for { set i 0 } { $i < [llength $edges] - 1 } { incr i } {
    set left [lindex $edges $i]
    set right [lindex $edges [expr { $i + 1 }]]
    set spans {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if { $x1 <= $left && $x2 >= $right } {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y1 y2
      if { $y1 > $top } {
        set covered [expr { $covered + $y2 - $y1 }]
        set top $y2
      } elseif { $y2 > $top } {
        set covered [expr { $covered + $y2 - $top }]
        set top $y2
      }
    }
    set area [expr { $area + $covered * ($right - $left) }]
  }
  return $area
}

# Core area taken by the macros and their halos, clipped to the core.
proc brx_blocked_area { plan lx ly ux uy } {
  set halo [brx_setting halo]
  set rects {}
  dict for {name place} $plan {
    lassign $place x y orient width height
    lappend rects [list \
      [expr { max($lx, $x - $halo) }] [expr { max($ly, $y - $halo) }] \
      [expr { min($ux, $x + $width + $halo) }] [expr { min($uy, $y + $height + $halo) }]]
  }
  return [brx_union_area $rects]
}

# TIE GROUPS
# A tied pin of a register shares its tie cell with up to seven more bits of the same
# register and pin. The key is the tie's master, the register's name without its bit
# index and the pin; a macro pin keeps a tie of its own.
proc brx_tie_key { master iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    return ""
  }
  set base [brx_name $inst]
  regsub {\$_[A-Za-z0-9_]+_$} $base {} base
  regsub {\[[0-9]+\]$} $base {} base
  return "$master $base [[$iterm getMTerm] getName]"
}
