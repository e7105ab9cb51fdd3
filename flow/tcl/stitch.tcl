source $::env(BRX_FLOW_TCL)/setup.tcl

# SCAN STITCHING
# The chains are stitched here, after global placement, by location. The stock DFT
# commands add no lockup latch and take a flop behind a clock inverter for a rising-edge
# one, so the stitching is done on the database directly.
set ::brx_block [ord::get_db_block]
set ::brx_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block $::brx_block
set dbu $::brx_dbu
set chain_count [brx_setting scan_chains]

proc brx_driver { net } {
  if { $net == "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc brx_pad_net { pad pin } {
  set inst [brx_find_cell $pad]
  if { [llength $inst] != 1 } {
    utl::error FLW 921 "Pad $pad is not in the netlist."
  }
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 922 "Pad $pad has nothing on $pin."
  }
  return $net
}

# Clock domain of a flop as seen in shift mode: the first clock multiplexer on its clock
# path, or the core clock when there is none, and whether the path inverts.
proc brx_clock_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while { 1 } {
    set driver [brx_driver $net]
    if { $driver == "NULL" } {
      return [list core $inverted]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -glob -- $master {
      *_inv_* {
        set inverted [expr { !$inverted }]
        set net [[$cell findITerm A] getNet]
      }
      *_buf_* {
        set net [[$cell findITerm A] getNet]
      }
      *lgcp* {
        set net [[$cell findITerm CLK] getNet]
      }
      *_mux2_* {
        return [list [brx_name $cell] $inverted]
      }
      default {
        return [list core $inverted]
      }
    }
  }
}

proc brx_location { inst } {
  lassign [$inst getLocation] x y
  return [list [expr { double($x) / $::brx_dbu }] [expr { double($y) / $::brx_dbu }]]
}

# Serpentine order: strips of the given width from west to east, walked north and south
# in turn.
proc brx_serpentine { insts strip } {
  set keyed {}
  foreach inst $insts {
    lassign [brx_location $inst] x y
    set column [expr { int(floor($x / $strip)) }]
    set along [expr { $column % 2 ? -$y : $y }]
    lappend keyed [list $column $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# A synchronizer's first stage is a flop in a synchronizer wrapper whose output feeds
# another flop of the same wrapper.
proc brx_first_stage { inst } {
  set name [brx_name $inst]
  if { ![regexp {^(.*/u_(rst_)?sync[^/]*)/} $name -> wrapper] } {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "D" && [string match "$wrapper/*" [brx_name $load]] } {
      return 1
    }
  }
  return 0
}

# SCAN FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" || ![[$inst getMaster] isSequential] } {
    continue
  }
  lassign [brx_clock_domain $inst] domain inverted
  dict lappend domains $domain [list $inst $inverted]
}
set flop_count 0
dict for {domain members} $domains {
  incr flop_count [llength $members]
  set falling 0
  foreach member $members {
    incr falling [lindex $member 1]
  }
  utl::report [format "Scan domain %-40s %5d flops, %d on the falling edge" $domain [llength $members] $falling]
}
if { ![dict exists $domains core] } {
  utl::error FLW 923 "No scan flop is clocked from the core clock."
}

# PORTS
set scan_enable [brx_pad_net u_pad_scan_en p2c]
set scan_inputs {}
set scan_outputs {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend scan_inputs [brx_pad_net u_pad_smp_data_$chain p2c]
  # Placement may have buffered the multiplexer's output.
  set mux [[brx_driver [brx_pad_net u_pad_sb_data_$chain c2p]] getInst]
  while { [string match *_buf_* [[$mux getMaster] getName]] } {
    set mux [[brx_driver [[$mux findITerm A] getNet]] getInst]
  }
  if { ![string match *_mux2_* [[$mux getMaster] getName]] } {
    utl::error FLW 924 "sb_data\[$chain\] is not driven by a scan output multiplexer."
  }
  lappend scan_outputs [$mux findITerm A1]
}

# CHAIN PLAN
# Each domain fed through a clock multiplexer goes whole to one chain, joined to the core
# flops by a lockup latch. Falling-edge flops open their chain. A domain nearer the scan
# outputs than the scan inputs closes its chain instead of opening it.
set in_x 0.0
set in_y 0.0
foreach net $scan_inputs {
  set pad [[brx_driver $net] getInst]
  lassign [brx_location $pad] x y
  set in_x [expr { $in_x + $x / $chain_count }]
  set in_y [expr { $in_y + $y / $chain_count }]
}
set out_x 0.0
set out_y 0.0
foreach iterm $scan_outputs {
  lassign [brx_location [$iterm getInst]] x y
  set out_x [expr { $out_x + $x / $chain_count }]
  set out_y [expr { $out_y + $y / $chain_count }]
}

set groups {}
dict for {domain members} $domains {
  if { $domain == "core" } {
    continue
  }
  set falling {}
  set rising {}
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member inst inverted
    lassign [brx_location $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    if { $inverted } {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set centre_x [expr { $sum_x / [llength $members] }]
  set centre_y [expr { $sum_y / [llength $members] }]
  set to_input [expr { hypot($centre_x - $in_x, $centre_y - $in_y) }]
  set to_output [expr { hypot($centre_x - $out_x, $centre_y - $out_y) }]
  set place [expr { [llength $falling] == 0 && $to_output < $to_input ? "end" : "start" }]
  set order [concat [brx_serpentine $falling 40.0] [brx_serpentine $rising 40.0]]
  lappend groups [list $domain $centre_y $place $order]
  utl::report [format "Scan domain %s centred at %.0f %.0f um opens or closes a chain: %s" \
    $domain $centre_x $centre_y $place]
}
if { [llength $groups] > $chain_count } {
  utl::error FLW 925 "[llength $groups] clock domains need more than $chain_count chains."
}

# Chains are numbered from north to south, and the domains go to them in the same order.
set groups [lsort -real -decreasing -index 1 $groups]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length($chain) [expr { $flop_count / $chain_count + ($chain < $flop_count % $chain_count) }]
  set group($chain) {}
}
set chain 0
foreach entry $groups {
  set group($chain) $entry
  incr chain
}

# Core flops are cut into bands by height, one a chain from north to south, each walked
# in strips whose width balances the links along and across the strips.
set core {}
foreach member [dict get $domains core] {
  set inst [lindex $member 0]
  if { [lindex $member 1] } {
    utl::error FLW 926 "Core flop [brx_name $inst] is on the falling edge."
  }
  lassign [brx_location $inst] x y
  lappend core [list $y $inst]
}
set core [lsort -real -decreasing -index 0 $core]
set core_box [$block getCoreArea]
set core_width [expr { double([$core_box dx]) / $dbu }]
set core_height [expr { double([$core_box dy]) / $dbu }]
set next 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set special [lindex $group($chain) 3]
  set count [expr { $length($chain) - [llength $special] }]
  set band {}
  foreach entry [lrange $core $next [expr { $next + $count - 1 }]] {
    lappend band [lindex $entry 1]
  }
  incr next $count
  set strip [expr { sqrt(3.0 * $core_width * $core_height / $chain_count / max(1, $count)) }]
  set band [brx_serpentine $band $strip]
  if { [llength $special] == 0 } {
    set chain_order($chain) $band
    set lockup($chain) -1
  } elseif { [lindex $group($chain) 2] == "start" } {
    set chain_order($chain) [concat $special $band]
    set lockup($chain) [llength $special]
  } else {
    set chain_order($chain) [concat $band $special]
    set lockup($chain) [llength $band]
  }

  # No chain ends on a synchronizer's first stage: the last one is swapped with the
  # nearest flop before it that is not.
  set last [expr { [llength $chain_order($chain)] - 1 }]
  if { [brx_first_stage [lindex $chain_order($chain) $last]] } {
    for { set index [expr { $last - 1 }] } { $index >= 0 } { incr index -1 } {
      if { ![brx_first_stage [lindex $chain_order($chain) $index]] } {
        break
      }
    }
    if { $index < 0 || ($lockup($chain) >= 0 && ($index < $lockup($chain)) != ($last < $lockup($chain))) } {
      utl::error FLW 927 "Chain $chain cannot end away from a synchronizer's first stage."
    }
    set swapped [lindex $chain_order($chain) $index]
    lset chain_order($chain) $index [lindex $chain_order($chain) $last]
    lset chain_order($chain) $last $swapped
  }
}

# CONNECTIONS
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set tie_port [lindex $::env(TIEHI_CELL_AND_PORT) 1]

proc brx_output_net { inst pin name } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::brx_block $name]
    $iterm connect $net
  }
  return $net
}

proc brx_place_beside { inst anchor } {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net [lindex $scan_inputs $chain]
  set index 0
  foreach inst $chain_order($chain) {
    if { $index == $lockup($chain) } {
      # The lockup latch is open while the launching flop's clock is low, so the next
      # domain captures half a cycle after the launch whatever the skew between the trees.
      set previous [lindex $chain_order($chain) [expr { $index - 1 }]]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
      brx_place_beside $latch $previous
      brx_place_beside $tie $previous
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie_net [odb::dbNet_create $block "scan_lockup_reset_$chain"]
      [$tie findITerm $tie_port] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set net [brx_output_net $latch Q "scan_lockup_out_$chain"]
      utl::report "Chain $chain: lockup latch after [brx_name $previous]"
    }
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set net [brx_output_net $inst Q "scan_chain_${chain}_$index"]
    incr index
  }

  # The scan output multiplexer's input was tied low until now.
  set output [lindex $scan_outputs $chain]
  set tied [$output getNet]
  $output disconnect
  $output connect $net
  if { $tied != "NULL" && [llength [$tied getITerms]] == 1 } {
    set tie [[brx_driver $tied] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  utl::report [format "Chain %d: %d flops from %s to %s" $chain [llength $chain_order($chain)] \
    [brx_name [lindex $chain_order($chain) 0]] [brx_name [lindex $chain_order($chain) end]]]
}

brx_global_connect
