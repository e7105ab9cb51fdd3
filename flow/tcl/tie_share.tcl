source $::env(BRX_FLOW_TCL)/setup.tcl

# SHARED TIE CELLS
# The flow gives every tied pin a tie cell of its own, about 4,300 of them on the
# registers' constant reset and scan pins, 31,000 um2 in run 09. The bits of one register
# are placed together, so one tie serves up to eight of them, the kit's fanout limit.
set block [ord::get_db_block]
set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni $tie_masters } {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      foreach other [[$iterm getNet] getITerms] {
        if { [$other getInst] != $inst } {
          lappend loads $other
        }
      }
    }
  }
  if { [llength $loads] != 1 } {
    continue
  }
  set load [lindex $loads 0]
  set key [brx_tie_key $master $load]
  if { $key != "" } {
    dict lappend groups $key [list [brx_name [$load getInst]] $inst $load]
  }
}

set removed 0
dict for {key members} $groups {
  set members [lsort -index 0 $members]
  for { set first 0 } { $first < [llength $members] } { incr first 8 } {
    set chunk [lrange $members $first [expr { $first + 7 }]]
    set shared [[lindex $chunk 0 2] getNet]
    foreach member [lrange $chunk 1 end] {
      lassign $member name tie load
      set old [$load getNet]
      $load disconnect
      $load connect $shared
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
      incr removed
    }
  }
}
utl::report "Shared tie cells: removed $removed, [dict size $groups] register pins tied."
