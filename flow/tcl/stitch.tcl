source $::env(BRX_FLOW_TCL)/setup.tcl
source $::env(BRX_FLOW_TCL)/capture.tcl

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
# The scan inputs are sample pads, timed against smp_clk in functional mode, so every
# chain opens on a flop of the sample domain: chain 0 on the whole domain, falling-edge
# flops first, and the others on its rising-edge flop nearest their scan input. The scan
# input paths then stay inside one clock. The core flops follow in bands, and each other
# domain fed through a clock multiplexer closes a chain of its own, falling-edge flops
# first. A lockup latch joins every pair of neighbours from different domains.
set domain_of [dict create]
dict for {domain members} $domains {
  foreach member $members {
    dict set domain_of [lindex $member 0] $domain
  }
}
set input_domain [dict get $domain_of [lindex [brx_capture_flops] 0]]
if { $input_domain == "core" } {
  utl::error FLW 929 "The sample capture flops are on the core clock."
}

proc brx_split { members } {
  set falling {}
  set rising {}
  foreach member $members {
    lassign $member inst inverted
    if { $inverted } {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  return [list $falling $rising]
}

# Heads of chains 1 and up, nearest their scan input pads
lassign [brx_split [dict get $domains $input_domain]] input_falling input_rising
for { set chain 1 } { $chain < $chain_count } { incr chain } {
  set pad [[brx_driver [lindex $scan_inputs $chain]] getInst]
  lassign [brx_location $pad] pad_x pad_y
  set best -1
  set best_distance 1e30
  set index 0
  foreach inst $input_rising {
    lassign [brx_location $inst] x y
    set distance [expr { hypot($x - $pad_x, $y - $pad_y) }]
    if { $distance < $best_distance && ![brx_first_stage $inst] } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set head($chain) [list [lindex $input_rising $best]]
  set input_rising [lreplace $input_rising $best $best]
}
set head(0) [concat [brx_serpentine $input_falling 40.0] [brx_serpentine $input_rising 40.0]]

# The other domains close chains 1 and up, from north to south by their centres
set tails {}
dict for {domain members} $domains {
  if { $domain == "core" || $domain == $input_domain } {
    continue
  }
  lassign [brx_split $members] falling rising
  set sum_y 0.0
  foreach member $members {
    lassign [brx_location [lindex $member 0]] x y
    set sum_y [expr { $sum_y + $y }]
  }
  lappend tails [list [expr { $sum_y / [llength $members] }] \
    [concat [brx_serpentine $falling 40.0] [brx_serpentine $rising 40.0]]]
}
if { [llength $tails] > $chain_count - 1 } {
  utl::error FLW 925 "[llength $tails] clock domains need more than $chain_count chains."
}
set tails [lsort -real -decreasing -index 0 $tails]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length($chain) [expr { $flop_count / $chain_count + ($chain < $flop_count % $chain_count) }]
  set tail($chain) {}
}
set chain 1
foreach entry $tails {
  set tail($chain) [lindex $entry 1]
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
  set count [expr { $length($chain) - [llength $head($chain)] - [llength $tail($chain)] }]
  set band {}
  foreach entry [lrange $core $next [expr { $next + $count - 1 }]] {
    lappend band [lindex $entry 1]
  }
  incr next $count
  set strip [expr { sqrt(3.0 * $core_width * $core_height / $chain_count / max(1, $count)) }]
  set chain_order($chain) [concat $head($chain) [brx_serpentine $band $strip] $tail($chain)]

  # No chain ends on a synchronizer's first stage: the last one is swapped with the
  # nearest flop of its own domain before it that is not.
  set last [expr { [llength $chain_order($chain)] - 1 }]
  set last_inst [lindex $chain_order($chain) $last]
  if { [brx_first_stage $last_inst] } {
    for { set index [expr { $last - 1 }] } { $index >= 0 } { incr index -1 } {
      set inst [lindex $chain_order($chain) $index]
      if { [dict get $domain_of $inst] != [dict get $domain_of $last_inst] } {
        set index -1
        break
      }
      if { ![brx_first_stage $inst] } {
        break
      }
    }
    if { $index < 0 } {
      utl::error FLW 927 "Chain $chain cannot end away from a synchronizer's first stage."
    }
    lset chain_order($chain) $last $inst
    lset chain_order($chain) $index $last_inst
  }
}

# CONNECTIONS
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
# The tie-high cell is taken from those that synthesis already placed in the netlist.
set tie_master ""
foreach inst [$block getInsts] {
  if { [$inst findITerm L_HI] != "NULL" } {
    set tie_master [$inst getMaster]
    break
  }
}
if { $tie_master == "" } {
  utl::error FLW 928 "The netlist holds no tie-high cell to copy."
}
set tie_port L_HI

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
  set previous ""
  set latches 0
  set index 0
  foreach inst $chain_order($chain) {
    if { $previous != "" && [dict get $domain_of $previous] != [dict get $domain_of $inst] } {
      # The lockup latch is open while the launching flop's clock is low, so the next
      # domain captures half a cycle after the launch whatever the skew between the trees.
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$latches"]
      brx_place_beside $latch $previous
      brx_place_beside $tie $previous
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie_net [odb::dbNet_create $block "scan_lockup_reset_${chain}_$latches"]
      [$tie findITerm $tie_port] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set net [brx_output_net $latch Q "scan_lockup_out_${chain}_$latches"]
      incr latches
    }
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set net [brx_output_net $inst Q "scan_chain_${chain}_[incr index]"]
    set previous $inst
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
  utl::report [format "Chain %d: %d flops and %d lockup latches from %s to %s" $chain \
    [llength $chain_order($chain)] $latches [brx_name [lindex $chain_order($chain) 0]] \
    [brx_name [lindex $chain_order($chain) end]]]
}

brx_global_connect
