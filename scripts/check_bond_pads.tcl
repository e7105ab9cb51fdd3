proc fail {message} {
  puts "bond-pads: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set work [setting BOND_PAD_WORK $root/build/checks/bond_pads]
set design [setting BOND_PAD_ODB $root/build/flow/results/ihp-sg13g2/brx_chip/base/6_final.odb]
set spef_dir [setting BOND_PAD_SPEF_DIR $root/build/signoff/brx_chip/parasitics]
set toml [setting BOND_PAD_TOML $root/signoff/brx_chip.toml]
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set roles [setting BOND_PAD_CORNERS {slow typ fast}]
set modes [setting BOND_PAD_MODES {func shift}]
set parasitics [setting BOND_PAD_PARASITICS spef]
if {$parasitics ni {spef placement}} {
  fail "BOND_PAD_PARASITICS is $parasitics, not spef or placement"
}
set board_limit [setting BOND_PAD_SLEW_LIMIT_NS 6.0]
set margin 0.001
foreach role $roles {
  if {![dict exists $corners $role]} {
    fail "BOND_PAD_CORNERS names $role, not slow, typ or fast"
  }
}
if {![string is double -strict $board_limit] || $board_limit <= 0.0} {
  fail "BOND_PAD_SLEW_LIMIT_NS is $board_limit, not a positive number of ns"
}
foreach mode $modes {
  dict set sdcs $mode [setting BOND_PAD_SDC_[string toupper $mode] $root/constraints/brx_chip_$mode.sdc]
}
foreach file [concat $design [dict values $sdcs]] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# MACRO PINS
# The names of every [[timing.macro_pin]] table of the sign-off settings. Anything in the
# list other than quoted names, commas and the brackets stops the check.
proc macro_pins {path} {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
  set input [open $path]
  set lines [split [read $input] \n]
  close $input
  set table ""
  set names {}
  set list_text ""
  set inside 0
  set number 0
  foreach line $lines {
    incr number
    set text [string trim [regsub {(^|\s)#.*$} $line ""]]
    if {$inside} {
      append list_text " $text"
      if {[string first \] $text] >= 0} {
        set inside 0
      } else {
        continue
      }
    } elseif {[regexp {^\[\[?\s*([A-Za-z0-9_.-]+)\s*\]\]?$} $text -> table]} {
      continue
    } elseif {$table eq "timing.macro_pin" && [regexp {^name\s*=\s*(.*)$} $text -> value]} {
      set list_text $value
      set start $number
      if {[regexp {^"([^"]+)"$} $value -> name]} {
        lappend names $name
        continue
      }
      if {![string match {\[*} $value]} {
        fail "$path line $number: the macro_pin names are neither a list nor a name"
      }
      if {[string first \] $value] < 0} {
        set inside 1
        continue
      }
    } else {
      continue
    }
    set body [string trim $list_text]
    if {![regexp {^\[(.*)\]$} $body -> body]} {
      fail "$path line $start: the macro_pin list does not end in \]"
    }
    foreach quoted [regexp -all -inline {"[^"]*"} $body] {
      lappend names [string trim $quoted \"]
    }
    set rest [string trim [regsub -all {"[^"]*"|,} $body ""]]
    if {$rest ne ""} {
      fail "$path line $start: cannot parse '$rest' in the macro_pin list"
    }
  }
  if {$inside} {
    fail "$path: the macro_pin list from line $start is not closed"
  }
  if {[llength $names] == 0} {
    fail "$path lists no pins under \[\[timing.macro_pin\]\]"
  }
  return $names
}

if {![info exists ::env(BOND_PAD_SESSION)]} {
  set listed [macro_pins $toml]

  # SESSIONS
  # One session for each corner and mode, so that no two corners' libraries and
  # extractions are loaded together.
  file mkdir $work
  set session_failures {}
  set sessions {}
  foreach role $roles {
    foreach mode $modes {
      set name ${role}_$mode
      lappend sessions $role $mode
      file delete -force $work/$name.tsv
      set ::env(BOND_PAD_SESSION) "$role [dict get $corners $role] $mode"
      set status [catch {exec [info nameofexecutable] -exit -no_init [info script] 2>@1} output]
      set log [open $work/$name.log w]
      puts $log $output
      close $log
      foreach line [split $output \n] {
        if {[string match bond-pads:* $line]} {
          puts "$name $line"
        }
      }
      if {$status != 0 || ![file exists $work/$name.tsv]} {
        lappend session_failures $name
      }
    }
  }
  unset ::env(BOND_PAD_SESSION)
  if {[llength $session_failures] > 0} {
    fail "no result for [join $session_failures {, }] (logs in $work)"
  }

  # JUDGEMENT
  set failures {}
  set counts {}
  foreach {role mode} $sessions {
    set corner [dict get $corners $role]
    set input [open $work/${role}_$mode.tsv]
    set rows [split [string trim [read $input]] \n]
    close $input
    set bond_pads 0
    set supplies 0
    set over 0
    set worst 0.0
    puts ""
    puts "bond-pads: $corner, $mode mode, [expr {$parasitics eq "spef" ? "extraction [file join $spef_dir $corner.spef]" : "placement estimates"}]"
    puts [format "  %-28s %-22s %10s %10s  %s" instance pad "bond (ns)" "pad (ns)" verdict]
    set rows [lmap row $rows {split $row \t}]
    set limit_row [lsearch -inline -index 0 $rows limit]
    set design_limit [lindex $limit_row 1]
    if {![string is double -strict $design_limit]} {
      fail "$work/${role}_$mode.tsv gives no design limit"
    }
    set over_rows [lsearch -all -inline -index 0 $rows over]
    set board [dict create]
    foreach fields [lsearch -all -inline -index 0 $rows board] {
      dict set board [lindex $fields 1] [lindex $fields 2]
    }
    set rows [lsort -dictionary -index 1 [lsearch -all -inline -not -index 0 $rows limit]]
    set rows [lsearch -all -inline -not -regexp -index 0 $rows {^(over|board)$}]
    set rows [concat [lsearch -all -inline -not -index 0 $rows supply] [lsearch -all -inline -index 0 $rows supply]]
    foreach fields $rows {
      switch [lindex $fields 0] {
        supply {
          lassign $fields kind instance net
          incr bond_pads
          incr supplies
          puts [format "  %-28s %-22s %10s %10s  %s" $instance "-" "-" "-" "supply net $net, not timed"]
          continue
        }
        signal {
          lassign $fields kind instance pad bond_slew pad_slew error
        }
        default {
          fail "$work/${role}_$mode.tsv: cannot parse '[join $fields { }]'"
        }
      }
      incr bond_pads
      set problems {}
      if {$error ne ""} {
        lappend problems $error
      } else {
        set worst [expr {max($worst, $bond_slew)}]
        if {$bond_slew <= $design_limit} {
          set verdict "within [format %.2f $design_limit] ns"
        } else {
          incr over
          set verdict "listed, within $board_limit ns"
          if {$pad ni $listed} {
            lappend problems [format "%.3f ns over the design's %.2f ns and %s is not under \[\[timing.macro_pin\]\] in %s" \
              $bond_slew $design_limit $pad $toml]
          }
          if {$bond_slew > $pad_slew + $margin} {
            lappend problems [format "%.3f ns, more than 1 ps over the %.3f ns at %s" $bond_slew $pad_slew $pad]
          }
          if {$bond_slew > $board_limit} {
            lappend problems [format "%.3f ns, over the board limit of %s ns" $bond_slew $board_limit]
          }
        }
      }
      if {[llength $problems] > 0} {
        set verdict FAIL
        foreach problem $problems {
          lappend failures "$corner $mode $instance: $problem"
        }
      }
      set texts {}
      foreach value [list $bond_slew $pad_slew] {
        if {$value eq ""} {
          lappend texts -
        } else {
          lappend texts [format %.3f $value]
        }
      }
      puts [format "  %-28s %-22s %10s %10s  %s" $instance $pad {*}$texts $verdict]
    }
    if {$bond_pads == 0} {
      fail "$corner: no bond pad instances"
    }
    lappend counts [format "%s %s %d bond pads (%d on supply nets, not timed), %d over %.2f ns, worst %.3f ns" \
      $role $mode $bond_pads $supplies $over $design_limit $worst]

    # Pins over their limits
    # Only a pin on the board net of a listed output pad may be over its limit, and only
    # up to the board limit. Any other pin over its limit fails.
    set on_board 0
    foreach fields $over_rows {
      lassign $fields kind pin slew limit
      set problem ""
      if {![dict exists $board $pin]} {
        set problem "not on the board net of an output pad"
      } elseif {[dict get $board $pin] ni $listed} {
        set problem "on the board net of [dict get $board $pin], which is not under \[\[timing.macro_pin\]\]"
      } elseif {$slew > $board_limit} {
        set problem "over the board limit of $board_limit ns"
      }
      if {$problem eq ""} {
        incr on_board
      } else {
        lappend failures [format "%s %s %s: slew %.3f ns over its limit of %.3f ns, %s" $corner $mode $pin $slew $limit $problem]
      }
    }
    lappend counts [format "%s %s %d pins over their limits, %d of them on listed output pads' board nets" \
      $role $mode [llength $over_rows] $on_board]
  }

  # SUMMARY
  puts ""
  foreach count $counts {
    puts "bond-pads: $count"
  }
  puts "bond-pads: [llength $listed] pins under \[\[timing.macro_pin\]\] in $toml, board limit $board_limit ns"
  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "bond-pads: FAIL: $failure"
    }
    fail "[llength $failures] bond pad and slew checks missed"
  }
  puts "bond-pads: PASS (every pin over its slew limit, in both modes at every corner, is on a listed output pad's board net and within the board limit)"
  exit 0
}

lassign $::env(BOND_PAD_SESSION) role corner mode
set sdc [dict get $sdcs $mode]
set kit [setting PDK_ROOT ""]/ihp-sg13g2/libs.ref

# LIBERTY
# The same views as the clock tree report, which are those that sign-off reads.
set platform_lib [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set sram_corner [string map {m40C m55C} $corner]
set io_corner [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $role]
set libs [list $platform_lib/sg13g2_stdcell_$corner.lib $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  lappend libs $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist} {
  lappend libs $platform_lib/${macro}_$sram_corner.lib
}
foreach lib $libs {
  if {![file exists $lib]} {
    fail "$lib is missing"
  }
  read_liberty $lib
}

# DESIGN AND CONSTRAINTS
if {[catch {read_db $design} message]} {
  fail "$design cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no design"
}
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc cannot be read: $message"
}
set_propagated_clock [all_clocks]

# The design's limit is taken from the constraints as the timer holds them.
set written $work/${role}_$mode.sdc
write_sdc -no_timestamp $written
set input [open $written]
set constraints [read $input]
close $input
if {![regexp {set_max_transition\s+([0-9.eE+-]+)\s+\[current_design\]} $constraints -> design_limit]} {
  fail "$sdc sets no max transition on the design"
}

# PARASITICS
# A database before routing can be tried on the placement's estimates
# (BOND_PAD_PARASITICS=placement). Sign-off's extraction is the one that counts.
if {$parasitics eq "placement"} {
  set spef "placement estimates"
  source [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/setRC.tcl
  if {[catch {estimate_parasitics -placement} message]} {
    fail "placement parasitics cannot be estimated: $message"
  }
} else {
  set spef [setting BOND_PAD_SPEF_[string toupper $role] $spef_dir/$corner.spef]
  if {![file exists $spef]} {
    fail "$spef is missing"
  }
  if {[catch {read_spef $spef} message]} {
    fail "$spef cannot be read: $message"
  }
}

# The extraction holds no wire for the outside nets, so its reading is judged on the
# pads' core-side nets, each of which must have wire capacitance from it.
proc wire_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance:\s*([0-9.eE+-]+)} $text -> capacitance]} {
    fail "report_net gives no wire capacitance for [get_full_name $net]"
  }
  return $capacitance
}

proc slew {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  return [get_property $pin slew_max]
}

# BOND PADS
# The pad's own pin is measured in the I/O library's 10-90% slew thresholds, and the bond
# pad and the port in the standard cells' 20-80%, so the bond pad reads about a quarter
# lower than the pad on the same node.
set rows [list "limit\t$design_limit"]
set unannotated {}
foreach inst [$block getInsts] {
  if {![string match bondpad* [[$inst getMaster] getName]]} {
    continue
  }
  set instance [$inst getName]
  set connected {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connected $iterm
    }
  }
  if {[llength $connected] != 1} {
    lappend rows [join [list signal $instance - "" "" "[llength $connected] connected pins, not one"] \t]
    continue
  }
  set iterm [lindex $connected 0]
  set net [$iterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    lappend rows [join [list supply $instance [$net getName]] \t]
    continue
  }

  # Outside net
  set pads {}
  set others {}
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    if {[string match PAD* [[[$other getInst] getMaster] getType]]} {
      lappend pads $other
    } else {
      lappend others "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  set problems {}
  set pad -
  if {[llength $pads] != 1} {
    lappend problems "net [$net getName] reaches [llength $pads] pad cells, not one"
  } else {
    set pad_term [lindex $pads 0]
    set pad "[[$pad_term getInst] getName]/[[$pad_term getMTerm] getName]"
    if {[[$pad_term getMTerm] getName] ne "pad"} {
      lappend problems "net [$net getName] reaches $pad, not the pad's outside pin"
    }
  }
  if {[llength $others] > 0} {
    lappend problems "net [$net getName] also reaches [join $others {, }]"
  }
  set ports [llength [$net getBTerms]]
  if {$ports != 1} {
    lappend problems "net [$net getName] has $ports chip ports, not one"
  }

  # Core-side nets
  if {[llength $pads] == 1} {
    foreach pad_iterm [[$pad_term getInst] getITerms] {
      set core_net [$pad_iterm getNet]
      if {$pad_iterm eq $pad_term || $core_net eq "NULL" || [$core_net getSigType] in {POWER GROUND}} {
        continue
      }
      set sta_net [get_nets -of_objects [sta::find_pin [[$pad_term getInst] getName]/[[$pad_iterm getMTerm] getName]]]
      if {[wire_capacitance $sta_net] <= 0.0} {
        lappend unannotated [get_full_name $sta_net]
      }
    }
  }

  set bond_slew [slew $instance/[[$iterm getMTerm] getName]]
  set pad_slew [expr {$pad eq "-" ? "" : [slew $pad]}]
  if {$bond_slew eq "" || ($pad ne "-" && $pad_slew eq "")} {
    lappend problems "the timer has no slew at $instance or $pad"
  }
  lappend rows [join [list signal $instance $pad $bond_slew $pad_slew [join $problems {; }]] \t]

  # The bond pad pin, the pad's outside pin and the port are one node on the board net.
  if {$pad ne "-"} {
    lappend rows [join [list board $instance/[[$iterm getMTerm] getName] $pad] \t]
    lappend rows [join [list board $pad $pad] \t]
    foreach bterm [$net getBTerms] {
      lappend rows [join [list board [$bterm getName] $pad] \t]
    }
  }
}
if {[llength $rows] == 1} {
  fail "$design has no bond pad (no instance of a bondpad* master)"
}
if {$parasitics eq "spef" && [llength $unannotated] > 0} {
  fail "$spef leaves [llength $unannotated] core-side pad nets without wires, first [lindex $unannotated 0]"
}

# PINS OVER THEIR LIMITS
# The timer's own slew check holds every pin to the tighter of the constraints' limit and
# its Liberty's, and lists each pin over it. Every line must be read, and their number
# must be the timer's count of violations.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set text [sta::redirect_string_end]
set over 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
    fail "cannot parse '$line' in the slew report"
  }
  lappend rows [join [list over $pin $value $limit] \t]
  incr over
}
set counted [sta::max_slew_violation_count]
if {$over != $counted} {
  fail "the slew report lists $over pins over their limits, the timer counts $counted"
}

set output [open $work/${role}_$mode.tsv w]
puts $output [join $rows \n]
close $output
puts "bond-pads: [llength [lsearch -all -index 0 [lmap row $rows {split $row \t}] signal]] bond pads measured and $over pins over their slew limits at $corner in $mode"
