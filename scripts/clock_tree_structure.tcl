proc fail {message} {
  puts "clock-structure: FAIL: $message"
  exit 1
}

set design $::env(CLOCK_STRUCTURE_ODB)
set table_file $::env(CLOCK_STRUCTURE_OUT)
if {![file exists $design]} {
  fail "$design is missing"
}
if {[catch {read_db $design} message]} {
  fail "$design cannot be read: $message"
}
set block [ord::get_db_block]

# ROOTS
# The pads' core-side pins and the divider's buffer, where clk_half is defined.
set roots {
  clk_core u_pad_clk_core p2c
  smp_clk u_pad_smp_clk p2c
  spi_sck u_pad_spi_sck p2c
  clk_half u_core/u_clkrst/u_half_buf X
}

# Cells are told apart by their masters. A clock gate, multiplexer or buffer passes the
# clock on, and a register, latch or SRAM ends the walk.
proc kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return diode
  }
  switch -regexp -- $name {
    {_(slgcp|lgcp)_} {return gate}
    {_mux2_} {return mux}
    {_(buf|dlygate)} {return buffer}
    {_inv_} {return inverter}
    {_(dfrbp|sdfrbp|sdfbbp|dfrbpq|sdfrbpq|dllrq|dlhq|dlhrq|dllr|dlhr)} {return register}
  }
  return other
}

set lines {}
foreach {clock instance_name pin_name} $roots {
  # Flattened names keep their hierarchy as escaped slashes.
  set instance [$block findInst [string map {/ \\/} $instance_name]]
  if {$instance eq "NULL"} {
    set instance [$block findInst $instance_name]
  }
  if {$instance eq "NULL"} {
    fail "the root $instance_name of $clock is missing"
  }
  set root_pin [$instance findITerm $pin_name]
  if {$root_pin eq "NULL" || [$root_pin getNet] eq "NULL"} {
    fail "the root $instance_name/$pin_name of $clock drives no net"
  }

  # WALK
  set counts [dict create buffer 0 inverter 0 gate 0 mux 0 other 0]
  set masters [dict create]
  set sinks [dict create register 0 sram 0]
  set sink_depths {}
  set seen [dict create]
  set front [list [list [$root_pin getNet] 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net depth
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set inst [$iterm getInst]
        set kind [kind [$inst getMaster]]
        switch $kind {
          diode {}
          register - sram {
            dict incr sinks $kind
            lappend sink_depths $depth
          }
          default {
            if {[dict exists $seen [$inst getName]]} {
              continue
            }
            dict set seen [$inst getName] 1
            dict incr counts $kind
            dict incr masters [[$inst getMaster] getName]
            set step [expr {$kind in {buffer inverter} ? 1 : 0}]
            foreach pin [$inst getITerms] {
              if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
                lappend next [list [$pin getNet] [expr {$depth + $step}]]
              }
            }
          }
        }
      }
    }
    set front $next
  }
  if {[llength $sink_depths] == 0} {
    fail "$clock reaches no register or SRAM from $instance_name/$pin_name"
  }
  set sink_depths [lsort -integer $sink_depths]
  set master_list {}
  dict for {name count} $masters {
    lappend master_list "$name=$count"
  }
  lappend lines [join [list $clock $instance_name/$pin_name \
    [dict get $sinks register] [dict get $sinks sram] \
    [lindex $sink_depths 0] [lindex $sink_depths end] \
    [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate] \
    [dict get $counts mux] [dict get $counts other] [join [lsort $master_list] " "]] \t]
}

set channel [open $table_file w]
puts $channel [join {clock root registers srams min_depth max_depth buffers inverters gates muxes other masters} \t]
puts $channel [join $lines \n]
close $channel
puts "clock-structure: [llength $lines] clock roots written to $table_file"
