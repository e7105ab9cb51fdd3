# ROUTER ABSTRACTS
# The global router closes Metal5 over a macro whose abstract has Metal4 obstructions,
# although the SRAMs leave Metal5 free. An upright SRAM pair then becomes a wall that no
# net crosses, and nets with pins on both sides of u_st2 and u_st3 ran 3.9 times their
# span around the die's edge (run 32's placement). Global routing therefore sees each
# upright SRAM through a run-time copy of its abstract without the Metal4 obstructions,
# with Metal4 kept closed over the macro by a region adjustment. The copy keeps the
# master's name in a library of its own, so timing still finds the SRAM's Liberty cell,
# and the kit's master is put back and the copy removed before the database is written.
proc brx_router_abstracts { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set folder [file join $::env(RESULTS_DIR) router_abstracts]
  file mkdir $folder
  set ::brx_router_swapped {}
  set ::brx_router_libs {}
  set copies [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [lsearch {R90 R270 MXR90 MYR90} [$inst getOrient]] < 0 } {
      continue
    }
    set name [$master getName]
    if { ![dict exists $copies $name] } {
      set source ""
      foreach lef $::env(ADDITIONAL_LEFS) {
        if { [file tail $lef] == "$name.lef" } {
          set source $lef
        }
      }
      if { $source == "" } {
        utl::error FLW 980 "No abstract of $name among ADDITIONAL_LEFS."
      }
      set channel [open $source]
      set lines [split [read $channel] "\n"]
      close $channel
      set kept {}
      set in_obs 0
      set dropping 0
      foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        if { $first == "OBS" } {
          set in_obs 1
        } elseif { $in_obs && $first == "END" } {
          set in_obs 0
          set dropping 0
        } elseif { $in_obs && $first == "LAYER" } {
          set dropping [expr { [lindex $words 1] == "Metal4" }]
        }
        if { !$dropping } {
          lappend kept $line
        }
      }
      set path [file join $folder ${name}_router.lef]
      set channel [open $path w]
      puts $channel [join $kept "\n"]
      close $channel
      read_lef -library $path
      set lib "NULL"
      foreach candidate [[ord::get_db] getLibs] {
        if { [string match ${name}_router* [$candidate getName]] } {
          set lib $candidate
        }
      }
      if { $lib == "NULL" || [$lib findMaster $name] == "NULL" } {
        utl::error FLW 981 "The router abstract $path gives no $name."
      }
      lappend ::brx_router_libs $lib
      dict set copies $name [$lib findMaster $name]
    }
    if { ![$inst swapMaster [dict get $copies $name]] } {
      utl::error FLW 982 "[$inst getName] does not take the router abstract of $name."
    }
    lappend ::brx_router_swapped [list $inst $master]
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [expr { [$box xMin] / double($dbu) }] \
      [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] \
      [expr { [$box yMax] / double($dbu) }]] -layer Metal4 -adjustment 1.0
  }
  utl::report "Router abstracts on [llength $::brx_router_swapped] upright SRAMs."
}

proc brx_kit_abstracts { } {
  if { ![info exists ::brx_router_swapped] } {
    return
  }
  foreach entry $::brx_router_swapped {
    lassign $entry inst master
    if { ![$inst swapMaster $master] } {
      utl::error FLW 983 "[$inst getName] does not take its master back."
    }
  }
  foreach lib $::brx_router_libs {
    odb::dbLib_destroy $lib
  }
  set ::brx_router_swapped {}
  set ::brx_router_libs {}
}
