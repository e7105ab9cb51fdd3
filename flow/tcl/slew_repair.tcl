# SLEW REPAIR ON EXTRACTED NETS
# repair_design in an ECO round left long nets over the transition limits on the sign-off
# extraction (run 13, after four rounds: a buf_2 driving four buffers over about 1,000 um at
# 1.39 to 1.46 ns, a buf_2 on seven reset pins at 1.24 ns, and a buf_4 680 um from the SRAM
# pin u_st0 A_DIN[9] at 1.08 ns against the macro's 0.60 ns). Each pin still over its limit
# after repair_design is mended here by one rule: an SRAM input gets a buf_4 of its own
# beside the pin, a net driven by a smaller buffer gets a buf_8 in its place, and any other
# driver gets a buf_8 at the middle of the pins over the limit. The output pads' board nets
# and clock nets are left alone: the first carry the pads' own slew into the board, the
# second belong to the tree.
proc brx_slew_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc brx_slew_violators { report } {
  report_check_types -max_slew -violators -digits 3 > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return $pins
}

proc brx_repair_slew { report } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set nets [dict create]
  foreach name [brx_slew_violators $report] {
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] != "SIGNAL"
         || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver == "" || [[[$driver getInst] getMaster] isPad] || $iterm == $driver } {
      continue
    }
    dict lappend nets [$net getName] $iterm
  }

  set block [ord::get_db_block]
  set srams 0
  set resized 0
  set inserted 0
  dict for {name iterms} $nets {
    set net [$block findNet $name]
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    set others {}
    set sram_pins 0
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        lassign [$iterm getAvgXY] found x y
        if { !$found } {
          lassign [$inst getLocation] x y
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [brx_slew_pin $iterm]] \
          -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) - 6 }]] \
          -buffer_name eco_slew_sram_$srams -net_name eco_slew_sram_net_$srams
        incr srams
        incr sram_pins
      } elseif { ![string match *antenna* [[$inst getMaster] getName]] } {
        lappend others $iterm
      }
    }
    if { [llength $others] == 0 && [llength $iterms] == $sram_pins } {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [regexp {^sg13g2_buf_[124]$} $master] } {
      replace_cell [get_cells -of_objects [brx_slew_pin $driver]] sg13g2_buf_8
      incr resized
    } elseif { [llength $others] > 0 } {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach iterm $others {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        lappend pins [brx_slew_pin $iterm]
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list [expr { $sum_x / [llength $others] / double($dbu) }] [expr { $sum_y / [llength $others] / double($dbu) }]] \
        -buffer_name eco_slew_$inserted -net_name eco_slew_net_$inserted
      incr inserted
    }
  }
  utl::report "Slew repair: [dict size $nets] nets over the limit, $srams SRAM pins buffered, $resized drivers resized to buf_8, $inserted buf_8 inserted."
}
