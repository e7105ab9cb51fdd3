proc fail {message} {
  puts "clock-tree: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set work [setting CLOCK_TREE_WORK $root/build/checks/clock_tree]
set report [setting CLOCK_TREE_REPORT $root/build/checks/clock_tree.rpt]
set core_clock [setting CLOCK_TREE_CLOCK clk_core]
set sample_clock smp_clk
set sample_ports {smp_data[*] smp_valid}
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
# A tree under construction is judged at fewer corners, and on the placement's estimates
# (CLOCK_TREE_PARASITICS=placement) before it is routed.
set roles [setting CLOCK_TREE_ROLES {slow typ fast}]
set parasitics [setting CLOCK_TREE_PARASITICS spef]
if {$parasitics ni {spef placement}} {
  fail "CLOCK_TREE_PARASITICS is $parasitics, not spef or placement"
}
set modes {func shift}
set max_insertion [setting CLOCK_TREE_MAX_INSERTION_NS 3.5]
set max_skew [setting CLOCK_TREE_MAX_SKEW_NS 0.6]
set max_sample [setting CLOCK_TREE_MAX_SAMPLE_NS 2.4]
set def [setting CLOCK_TREE_DEF ""]
set design [setting CLOCK_TREE_ODB $root/build/flow/results/ihp-sg13g2/brx_chip/base/6_final.odb]
if {$def ne ""} {
  set design $def
}
if {![file exists $design]} {
  fail "$design is missing"
}

if {![info exists ::env(CLOCK_TREE_SESSION)]} {
  # SESSIONS
  # Each corner and mode gets a session of its own, since a second corner in one session
  # mixes the corners' latencies on generated clocks.
  file mkdir $work
  set session_failures {}
  foreach {role corner} $corners {
    if {$role ni $roles} {
      continue
    }
    foreach mode $modes {
      set name ${role}_$mode
      file delete -force $work/$name.tsv
      set ::env(CLOCK_TREE_SESSION) "$role $corner $mode"
      set status [catch {exec [info nameofexecutable] -exit -no_init [info script] 2>@1} output]
      set log [open $work/$name.log w]
      puts $log $output
      close $log
      foreach line [split $output \n] {
        if {[string match clock-tree:* $line]} {
          puts "$name $line"
        }
      }
      if {$status != 0 || ![file exists $work/$name.tsv]} {
        lappend session_failures $name
      }
    }
  }
  unset ::env(CLOCK_TREE_SESSION)
  if {[llength $session_failures] > 0} {
    fail "no result for [join $session_failures {, }] (logs in $work)"
  }

  # GROUPS
  # Arrivals by the subtree that a sink hangs from, and the earliest and latest sinks with
  # the cells on their clock paths. Latches and the divider's toggle flop are listed but
  # are not counted in the skew.
  proc group_report {name sinks} {
    set lines [list "" "$name: arrivals by group (ns from the pad)" \
      [format "  %-60s %6s %7s %7s %7s" group count min mean max]]
    set order {}
    foreach sink $sinks {
      lassign $sink pin insertion group
      lappend members($group) $insertion
    }
    foreach group [array names members] {
      set values [lsort -real $members($group)]
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      lappend order [list $group [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
    }
    foreach entry [lsort -real -index 3 $order] {
      lassign $entry group count least mean most
      lappend lines [format "  %-60s %6d %7.3f %7.3f %7.3f" $group $count $least $mean $most]
    }
    set counted {}
    foreach sink $sinks {
      if {[lindex $sink 4] in {flop sram}} {
        lappend counted $sink
      }
    }
    set counted [lsort -real -index 1 $counted]
    set total [llength $counted]
    foreach {title first last} [list earliest 0 19 latest [expr {max(0, $total - 20)}] [expr {$total - 1}]] {
      lappend lines "$name: $title 20 flop and SRAM clock pins, with cell, master and arrival (ns) along the clock path"
      foreach sink [lrange $counted $first $last] {
        lassign $sink pin insertion group path
        lappend lines [format "  %7.3f  %s  (%s)" $insertion $pin $group]
        lappend lines "           [join [split $path {;}] { > }]"
      }
    }
    return $lines
  }

  # SUMMARY
  set lines {}
  set failures {}
  lappend lines [format "%-5s %-5s %6s %5s %9s %9s %8s %10s %10s %9s" \
    corner mode flops srams "min (ns)" "max (ns)" "skew" "flop mean" "sram mean" "$sample_clock"]
  set details {}
  set group_lines {}
  foreach {role corner} $corners {
    if {$role ni $roles} {
      continue
    }
    foreach mode $modes {
      set name ${role}_$mode
      set flops {}
      set srams {}
      set samples {}
      set groups($name) {}
      set input [open $work/$name.tsv]
      foreach line [split [read $input] \n] {
        if {$line eq ""} {
          continue
        }
        lassign [split $line \t] kind pin insertion group path
        if {$kind in {flop sram latch divider}} {
          lappend groups($name) [list $pin $insertion $group $path $kind]
        }
        switch $kind {
          flop {lappend flops [list $pin $insertion]}
          divider {lappend details "$name divider (source of clk_half, not a balanced sink): $pin $insertion ns"}
          sram {lappend srams [list $pin $insertion]}
          capture {lappend samples [list $pin $insertion]}
        }
      }
      close $input
      set sinks [lsort -real -index 1 [concat $flops $srams]]
      if {[llength $sinks] == 0} {
        lappend failures "$name: no $core_clock sinks"
        continue
      }
      set earliest [lindex $sinks 0]
      set latest [lindex $sinks end]
      set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
      set means {}
      foreach group [list $flops $srams] {
        set sum 0.0
        foreach sink $group {
          set sum [expr {$sum + [lindex $sink 1]}]
        }
        if {[llength $group] > 0} {
          lappend means [format %.3f [expr {$sum / [llength $group]}]]
        } else {
          lappend means "-"
        }
      }
      set sample_text "-"
      if {[llength $samples] > 0} {
        set sample_latest [lindex [lsort -real -index 1 $samples] end]
        set sample_text [format %.3f [lindex $sample_latest 1]]
        lappend details "$name $sample_clock latest: [lindex $sample_latest 0] [format %.3f [lindex $sample_latest 1]] ns"
        if {$role eq "slow" && [lindex $sample_latest 1] > $max_sample} {
          lappend failures [format "%s: %s insertion %.3f ns at %s, over %s ns" \
            $name $sample_clock [lindex $sample_latest 1] [lindex $sample_latest 0] $max_sample]
        }
      } elseif {$role eq "slow" && $mode eq "func"} {
        lappend failures "$name: no $sample_clock capture flops found"
      }
      lappend lines [format "%-5s %-5s %6d %5d %9.3f %9.3f %8.3f %10s %10s %9s" $role $mode \
        [llength $flops] [llength $srams] [lindex $earliest 1] [lindex $latest 1] $skew {*}$means $sample_text]
      lappend details "$name $core_clock earliest: [lindex $earliest 0] [format %.3f [lindex $earliest 1]] ns"
      lappend details "$name $core_clock latest: [lindex $latest 0] [format %.3f [lindex $latest 1]] ns"
      if {[lindex $latest 1] > $max_insertion} {
        lappend failures [format "%s: insertion %.3f ns at %s, over %s ns" \
          $name [lindex $latest 1] [lindex $latest 0] $max_insertion]
      }
      if {$skew > $max_skew} {
        lappend failures [format "%s: skew %.3f ns, over %s ns" $name $skew $max_skew]
      }
      set group_lines [concat $group_lines [group_report $name $groups($name)]]
    }
  }
  set output [open $report w]
  puts $output "Clock insertion delay from the $core_clock pad to every flop and SRAM clock pin, late arrivals with the"
  puts $output "mode's derates, and from the $sample_clock pad to its capture flops. Limits: $max_insertion ns insertion,"
  puts $output "$max_skew ns skew, $max_sample ns for $sample_clock at the slow corner.\n"
  puts $output [join $lines \n]
  puts $output "\n[join $details \n]"
  foreach failure $failures {
    puts $output "FAIL $failure"
  }
  puts $output "\n[join $group_lines \n]"
  close $output
  puts [join $lines \n]
  puts "clock-tree: report in $report"
  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "clock-tree: $failure"
    }
    fail "[llength $failures] of the limits missed"
  }
  puts "clock-tree: PASS"
  exit 0
}

lassign $::env(CLOCK_TREE_SESSION) role corner mode
set kit [setting PDK_ROOT ""]/ihp-sg13g2/libs.ref

# DESIGN
if {$def ne ""} {
  foreach lef [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                 $kit/sg13g2_io/lef/sg13g2_io.lef {*}[glob -nocomplain $kit/sg13g2_sram/lef/*.lef]] {
    if {![file exists $lef]} {
      fail "$lef is missing"
    }
    read_lef $lef
  }
}

# LIBERTY
# The standard cells' and the single-port SRAMs' views are the flow platform's, which sign-off
# reads too. The kit's own standard-cell view is a later revision, and with it setup at
# the tree stage read 0.4 ns worse than with the platform's.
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
set libs [setting CLOCK_TREE_LIBS_[string toupper $role] $libs]
foreach lib $libs {
  if {![file exists $lib]} {
    fail "$lib is missing"
  }
  read_liberty $lib
}
if {$def ne ""} {
  if {[catch {read_def $def} message]} {
    fail "$def cannot be read: $message"
  }
} elseif {[catch {read_db $design} message]} {
  fail "$design cannot be read: $message"
}

# CONSTRAINTS
set sdc [setting CLOCK_TREE_SDC_[string toupper $mode] $root/constraints/brx_chip_$mode.sdc]
if {![file exists $sdc]} {
  fail "$sdc is missing"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc cannot be read: $message"
}
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet $core_clock]
if {[llength $clock] == 0} {
  fail "$sdc defines no clock $core_clock"
}

# CLOCK SINKS
# The SRAM views model their inputs as registers, so their clock pins are taken out of the flops.
set sinks {}
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {A_CLK B_CLK CLK} {
    set pin [sta::find_pin [$inst getName]/$port]
    if {$pin ne "NULL" && $pin ne ""} {
      lappend sinks sram $pin
      lappend sram_pins [get_full_name $pin]
    }
  }
}
# The divider's toggle flop, the register that drives u_half_buf, is the source of clk_half
# and is clocked early on purpose by the delay of the half-rate tree below it. It is listed
# on its own, and the half-rate flops, which the clk_core pad reaches through it, are
# measured with the core clock's flops.
# A missing divider or clk_half is reported after the tree check, so that a design without
# a tree is refused for that first.
set structure_errors {}
set divider {}
set divider_input [sta::find_pin u_core/u_clkrst/u_half_buf/A]
if {$divider_input eq "NULL" || $divider_input eq ""} {
  lappend structure_errors "the divider's buffer u_core/u_clkrst/u_half_buf is missing"
} else {
  foreach pin [get_pins -of_objects [get_nets -of_objects $divider_input] -filter "direction==output"] {
    lappend divider [get_full_name [get_cells -of_objects $pin]]
  }
  if {[llength $divider] != 1} {
    lappend structure_errors "the divider's buffer has [llength $divider] drivers"
  }
}
# all_registers also returns the flops behind a clock multiplexer's idle core clock input,
# so the registers of the mode's other clocks are taken out. The half-rate flops are added
# once below.
set other_pins {}
foreach other [get_clocks -quiet {smp_clk spi_sck clk_half}] {
  foreach pin [all_registers -clock $other -edge_triggered -clock_pins] {
    lappend other_pins [get_full_name $pin]
  }
}
set divider_pins {}
set divider_clock_pins {}
foreach pin [all_registers -clock $core_clock -edge_triggered -clock_pins] {
  if {[get_full_name $pin] in $sram_pins || [get_full_name $pin] in $other_pins} {
    continue
  }
  if {[get_full_name [get_cells -of_objects $pin]] in $divider} {
    lappend sinks divider $pin
    lappend divider_pins [get_full_name $pin]
    lappend divider_clock_pins $pin
  } else {
    lappend sinks flop $pin
  }
}
if {$mode eq "func" && [llength $divider_pins] != 1} {
  lappend structure_errors "the divider's toggle flop [lindex $divider 0] is not clocked by $core_clock"
}
set half_clock clk_half
if {[llength [get_clocks -quiet $half_clock]] > 0} {
  foreach pin [all_registers -clock $half_clock -edge_triggered -clock_pins] {
    lappend sinks flop $pin
  }
} elseif {$mode eq "func"} {
  lappend structure_errors "$sdc defines no clock $half_clock"
}
if {[llength $sinks] == 0} {
  fail "no register or SRAM is clocked by $core_clock"
}
foreach pin [all_registers -clock $core_clock -level_sensitive -clock_pins] {
  lappend sinks latch $pin
}

proc clock_path {pin} {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  return [list [$path arrival] [$path pins]]
}

# Each cell on the path appears twice, by its output pin and then its input pin.
proc path_cells {pins} {
  set cells {}
  foreach {output input} [lrange $pins 1 end-1] {
    lappend cells [get_cells -of_objects $output]
  }
  return $cells
}

# TREE CHECK
# Before the tree is built the pad, a clock gate or a multiplexer drives the sinks directly.
# A sink with no buffer or inverter between it and the pad means there is no tree to measure.
set unbuffered {}
foreach {kind pin} $sinks {
  set path [clock_path $pin]
  if {$path eq ""} {
    fail "$core_clock does not reach [get_full_name $pin]"
  }
  set buffers 0
  foreach cell [path_cells [lindex $path 1]] {
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[string match *IOPad* [get_name $lib_cell]]} {
      continue
    }
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      incr buffers
    }
  }
  if {$buffers == 0} {
    lappend unbuffered [get_full_name $pin]
  }
}
if {[llength $unbuffered] > 0} {
  fail "no clock tree: [llength $unbuffered] of [expr {[llength $sinks] / 2}] $core_clock sinks have no buffer on their path, for example [lindex $unbuffered 0]"
}
if {[llength $structure_errors] > 0} {
  fail [lindex $structure_errors 0]
}

# PARASITICS
if {$parasitics eq "placement"} {
  set rc [setting CLOCK_TREE_RC [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/setRC.tcl]
  if {![file exists $rc]} {
    fail "$rc is missing"
  }
  source $rc
  if {[catch {estimate_parasitics -placement} message]} {
    fail "placement parasitics cannot be estimated: $message"
  }
} else {
set spef [setting CLOCK_TREE_SPEF_[string toupper $role] [setting CLOCK_TREE_SPEF_DIR $root/build/signoff/brx_chip/parasitics]/$corner.spef]
if {![file exists $spef]} {
  fail "$spef is missing"
}
if {[catch {read_spef $spef} message]} {
  fail "$spef cannot be read: $message"
}
}

# INSERTION DELAY
# A path through an odd number of inverters starts on the falling edge at the pad.
proc insertion {pin} {
  lassign [clock_path $pin] arrival pins
  set inverted 0
  foreach cell [path_cells $pins] {
    if {[get_property [get_lib_cells -of_objects $cell] is_inverter]} {
      set inverted [expr {!$inverted}]
    }
  }
  set source [lindex $pins end]
  # A half-rate flop's path starts where clk_half is defined, and its arrival there already
  # holds the latency from the clk_core pad through the divider, so it counts from the pad.
  if {[get_full_name $source] eq "u_core/u_clkrst/u_half_buf/X"} {
    set source [sta::find_pin $::core_clock]
    set inverted 0
  }
  set start [get_property $source [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  return [format %.4f [expr {$arrival * 1e9 - $start}]]
}

# GROUPS AND PATHS
# A sink belongs to the nearest cell above it that is neither a buffer nor an inverter: a
# clock gate, or a multiplexer of the mode's clocks. The half-rate flops are grouped
# together, and their paths run on through the divider's toggle flop to the pad.
proc clock_cells {pin} {
  lassign [clock_path $pin] arrival pins
  set cells {}
  set inverted 0
  foreach {output input} [lrange $pins 1 end-1] {
    set cell [get_cells -of_objects $output]
    set lib_cell [get_lib_cells -of_objects $cell]
    set at [get_property $output [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    lappend cells [list [get_full_name $cell] [get_name $lib_cell] $at]
    if {[get_property $lib_cell is_inverter]} {
      set inverted [expr {!$inverted}]
    }
  }
  set source [lindex $pins end]
  set start [get_property $source [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {[get_full_name $source] eq "u_core/u_clkrst/u_half_buf/X"} {
    set cell [get_cells -of_objects $source]
    lappend cells [list [get_full_name $cell] [get_name [get_lib_cells -of_objects $cell]] \
      [get_property $source arrival_max_rise]]
    set start [get_property [sta::find_pin $::core_clock] arrival_max_rise]
  }
  set relative {}
  foreach cell $cells {
    lassign $cell name master at
    lappend relative [list $name $master [format %.3f [expr {$at - $start}]]]
  }
  if {[get_full_name $source] eq "u_core/u_clkrst/u_half_buf/X"} {
    foreach clock_pin $::divider_clock_pins {
      set relative [concat $relative [clock_cells $clock_pin]]
    }
  }
  return $relative
}

proc sink_group {kind cells} {
  if {$kind in {sram latch divider}} {
    return [dict get {sram "SRAM clock pins" latch "lockup latches" divider "divider toggle flop"} $kind]
  }
  foreach cell $cells {
    if {[string match *u_half_clk_mux* [lindex $cell 0]]} {
      return "half-rate flops"
    }
  }
  foreach cell $cells {
    lassign $cell name master
    if {[string match *IOPad* $master]} {
      continue
    }
    if {[string match *gcp* $master]} {
      return "gate $name"
    }
    set lib_cell [get_lib_cells -quiet */$master]
    if {[llength $lib_cell] > 0 && ![get_property [lindex $lib_cell 0] is_buffer]
        && ![get_property [lindex $lib_cell 0] is_inverter]} {
      return "$master $name"
    }
  }
  return "ungated flops"
}

set results {}
foreach {kind pin} $sinks {
  set cells [clock_cells $pin]
  set path {}
  foreach cell [lreverse $cells] {
    lappend path [join $cell " "]
  }
  lappend results "$kind\t[get_full_name $pin]\t[insertion $pin]\t[sink_group $kind $cells]\t[join $path {;}]"
}

# SAMPLE CLOCK
if {[llength [get_clocks -quiet $sample_clock]] > 0} {
  set sample_sinks [all_registers -clock $sample_clock -edge_triggered -clock_pins]
  set capture_cells {}
  foreach pin [get_fanout -from [get_ports $sample_ports] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend capture_cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach pin $sample_sinks {
    if {[get_full_name [get_cells -of_objects $pin]] in $capture_cells} {
      lappend results "capture\t[get_full_name $pin]\t[insertion $pin]"
    }
  }
}

set output [open [setting CLOCK_TREE_WORK $root/build/checks/clock_tree]/${role}_$mode.tsv w]
puts $output [join $results \n]
close $output
puts "clock-tree: [llength $results] clock pins measured at $corner in $mode"
