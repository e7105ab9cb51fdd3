set folder $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set failures 0

proc fail {message} {
  global failures
  puts "handoff: FAIL: $message"
  incr failures
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set ports {}
set supplies {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}

# DATABASE SUMMARY
# The GDS is checked outside OpenROAD against this list of the die and the masters.
set summary [open $folder/work/database.tsv w]
puts $summary "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\t$units"
set masters_used {}
foreach inst [$block getInsts] {
  dict incr masters_used [[$inst getMaster] getName]
}
dict for {master count} $masters_used {
  puts $summary "master\t$master\t$count"
}
close $summary

# FILES
set views {brx_chip.gds brx_chip.lef brx_chip.v brx_chip_phys.v brx_chip_func.sdc brx_chip_shift.sdc}
foreach corner $corners {
  lappend views brx_chip_$corner.spef brx_chip_$corner.lib
}
set present {}
foreach view $views {
  if {![file exists $folder/$view]} {
    fail "$view is missing"
  } elseif {[file size $folder/$view] == 0} {
    fail "$view is empty"
  } else {
    lappend present $view
  }
}

# COPIES
set sources [list brx_chip.gds $::env(HANDOFF_GDS) \
  brx_chip_func.sdc $::env(HANDOFF_SDC_FUNC) brx_chip_shift.sdc $::env(HANDOFF_SDC_SHIFT)]
foreach corner $corners {
  lappend sources brx_chip_$corner.spef $::env(HANDOFF_SPEF_DIR)/$corner.spef
}
foreach {view source} $sources {
  if {$view in $present && [catch {exec cmp -s $folder/$view $source}]} {
    fail "$view differs from $source"
  }
}

# ABSTRACT
if {"brx_chip.lef" in $present} {
  set lef [read_text $folder/brx_chip.lef]
  if {![regexp {\nMACRO brx_chip\n(.*)\nEND brx_chip\n} $lef -> macro]} {
    fail "brx_chip.lef has no complete MACRO brx_chip"
  } else {
    if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $macro -> width height]} {
      fail "brx_chip.lef gives no SIZE for brx_chip"
    } elseif {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
      fail "brx_chip.lef is $width x $height um, the database's die $die_width x $die_height um"
    }
    foreach port $ports {
      if {![regexp "\n\\s*PIN [string map {[ \\\[ ] \\\]} $port]\n" $macro]} {
        fail "brx_chip.lef has no pin $port"
      }
    }
  }
  if {![regexp {\nEND LIBRARY\s*$} $lef]} {
    fail "brx_chip.lef does not end with END LIBRARY"
  }
}

# NETLISTS
# The physical-only masters are found by LEF class, as when the netlists were written.
set physical_classes {COVER COVER_BUMP PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical_used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach class $physical_classes {
    if {[string match $class [$master getType]]} {
      dict incr physical_used [$master getName]
      break
    }
  }
}
foreach netlist {brx_chip.v brx_chip_phys.v} {
  if {$netlist ni $present} {
    continue
  }
  set verilog [read_text $folder/$netlist]
  if {![regexp {(?:^|\n)module brx_chip \(([^)]*)\);} $verilog -> header]
      || ![regexp {\nendmodule\s*$} $verilog]} {
    fail "$netlist has no complete module brx_chip"
    continue
  }
  # Supply ports appear only in the netlist for LVS.
  foreach port $ports {
    if {$netlist eq "brx_chip.v" && $port in $supplies} {
      continue
    }
    regsub {\[[0-9]+\]$} $port {} base
    if {[lsearch -exact [regsub -all {[\s,]+} $header " "] $base] < 0} {
      fail "$netlist has no port $base"
    }
  }
  set found [dict create]
  foreach {match master} [regexp -all -inline {\n +([A-Za-z_][A-Za-z0-9_]*) +(?:\\\S+|[A-Za-z_][^\s(]*) *\(} $verilog] {
    dict incr found $master
  }
  dict for {master count} $masters_used {
    set expected [expr {$netlist eq "brx_chip.v" && [dict exists $physical_used $master] ? 0 : $count}]
    set written [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$written != $expected} {
      fail "$netlist has $written $master cells, the database $expected"
    }
  }
  dict for {master count} $found {
    if {![dict exists $masters_used $master]} {
      fail "$netlist has $count $master cells, which the database does not use"
    }
  }
}

# PARASITICS
# Every routed signal net of the database must have its own parasitics in each SPEF.
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
foreach corner $corners {
  set view brx_chip_$corner.spef
  if {$view in $present} {
    set channel [open $folder/$view]
    set header [read $channel 4096]
    close $channel
    if {![regexp {^\*SPEF} $header] || ![regexp {\*DESIGN\s+"?brx_chip"?} $header]} {
      fail "$view has no SPEF header for brx_chip"
    }
    if {[catch {exec grep -c {^\*D_NET } $folder/$view} spef_nets]} {
      set spef_nets 0
    }
    if {$spef_nets != $routed_nets} {
      fail "$view has parasitics for $spef_nets nets, the database $routed_nets routed signal nets"
    }
  }
}
puts "handoff: $routed_nets routed signal nets in the database"

# TIMING MODELS
# Each model must carry its own corner's conditions, and the clock insertion delay must
# fall from slow to fast, which a session with several corners loaded would not give.
set conditions {
  slow_1p08V_125C {1.08 125} typ_1p20V_25C {1.2 25} fast_1p32V_m40C {1.32 -40}
}
set insertion {}
foreach corner $corners {
  set view brx_chip_$corner.lib
  if {$view ni $present} {
    continue
  }
  set liberty [read_text $folder/$view]
  if {[regexp -all \{ $liberty] != [regexp -all \} $liberty]} {
    fail "$view has unbalanced braces"
  }
  if {![regexp {\n\s*cell\s*\(\s*"?brx_chip"?\s*\)\s*\{} $liberty]} {
    fail "$view has no cell brx_chip"
    continue
  }
  foreach port $ports {
    if {![regexp "\n\\s*pin\\s*\\(\\s*\"?[string map {[ \\\[ ] \\\]} $port]\"?\\s*\\)" $liberty]} {
      fail "$view has no pin $port"
    }
  }
  if {[dict exists $conditions $corner]} {
    lassign [dict get $conditions $corner] voltage temperature
    if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $liberty -> found_voltage] || $found_voltage != $voltage} {
      fail "$view is not at $voltage V"
    }
    if {![regexp {nom_temperature\s*:\s*([-0-9.]+)} $liberty -> found_temperature] || $found_temperature != $temperature} {
      fail "$view is not at $temperature C"
    }
  }
  if {[regexp {pin\("clk_core"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $liberty -> latency]} {
    dict set insertion $corner $latency
  } else {
    fail "$view has no insertion delay at clk_core"
  }
}
set previous {}
foreach corner $corners {
  if {[dict exists $insertion $corner]} {
    set latency [dict get $insertion $corner]
    if {$previous ne {} && $latency >= [lindex $previous 1]} {
      fail "clk_core insertion delay is $latency ns at $corner, not below [lindex $previous 1] ns at [lindex $previous 0]"
    }
    set previous [list $corner $latency]
  }
}
puts "handoff: clk_core insertion delay (max, rise) by corner: $insertion"

if {$failures > 0} {
  puts "handoff: FAIL: $failures fault(s) in $folder"
  exit 1
}
puts "handoff: PASS: [llength $views] views in $folder"
