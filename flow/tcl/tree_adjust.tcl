# TREE ADJUSTMENT
# The tree builder balances each clock net on its own: the SRAM clock pins and the clock
# gates on one macro tree from the root, each gated net below its gate, and the three
# clock multiplexers and the divider straight on the root net. Their arrivals therefore
# differ by the depth of the trees below them. Each of these pins is moved here onto the
# tree net whose arrival best matches what it needs, measured at the slow corner with the
# placement's parasitics: the clock gates' and multiplexers' inputs early by the delay of
# what follows them, and the SRAM clock pins 0.3 ns before the flops' mean, all on the
# free-running tree. The divider's toggle flop is moved early too, by its clock-to-output
# delay and the clk_half tree below it, so that the half-rate flops are clocked at the core
# flops' mean: left where the builder put it, clk_half came about 1.3 ns after the core
# clock's flops and the crossings into it missed hold by as much. The toggle flop is then
# the earliest pin on the core clock's tree, as the source of clk_half rather than one of
# its balanced sinks.

# Clock pins of the core clock's flops, SRAMs apart, with their arrivals.
proc brx_flop_arrivals { } {
  set arrivals {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property [get_lib_cells -of_objects $cell] is_memory] } {
      continue
    }
    set arrival [brx_pin_arrival $pin]
    if { $arrival != "" } {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

# Whether a buffer's input comes from the core clock pad through buffers alone, so that
# a pin moved to its output stays on the free-running clock, ahead of every gate.
proc brx_ungated { inst } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return 0
    }
    set master [[$driver getMaster] getName]
    if { [string match *IOPadIn* $master] } {
      return [expr { [$driver getName] == "u_pad_clk_core" }]
    }
    if { ![string match *_buf_* $master] } {
      return 0
    }
    set inst $driver
  }
  return 0
}

# Nets of the core clock's free-running tree that a pin can join: driven by a tree buffer,
# with room for one more load under the fanout limit of 8. The trunk's nets are kept for
# the trunk (brx_reserved_net).
proc brx_tree_nets { } {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match clkbuf_* [$inst getName]] || [string match clkbuf_trunk_* [$inst getName]]
         || ![string match *_buf_* $master] || ![brx_ungated $inst] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if { $output == "NULL" || [llength [$output getITerms]] > 8 } {
      continue
    }
    set arrival [brx_arrival "[$inst getName]/X"]
    if { $arrival != "" } {
      lappend nets [list $output $inst $arrival]
    }
  }
  return $nets
}

# Moves a pin to the tree net whose arrival is nearest the target, counting 0.1 ns for
# each 100 um from the net's driver.
proc brx_retarget { iterm target nets } {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_cost 1e9
  foreach entry $nets {
    lassign $entry net driver arrival
    if { $net == [$iterm getNet] || [llength [$net getITerms]] > 8 } {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr { (abs($x - $dx) + abs($y - $dy)) / double($::brx_adjust_dbu) }]
    set cost [expr { abs($arrival + 0.001 * $distance - $target) + 0.0005 * $distance }]
    if { $cost < $best_cost } {
      set best $entry
      set best_cost $cost
    }
  }
  if { $best == "" } {
    return ""
  }
  # A net left without loads keeps its buffer until the end, since the list of tree nets
  # still holds it and a later move may pick it.
  lappend ::brx_emptied [$iterm getNet]
  $iterm disconnect
  $iterm connect [lindex $best 0]
  return [lindex $best 2]
}

# Flop clock pins below a net, through buffers and inverters.
proc brx_sinks_below { net depth } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || $depth > 12 } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend pins [brx_iterm_name $iterm]
    } elseif { [string match *_buf_* [$master getName]] || [string match *_inv_* [$master getName]] } {
      set output [[$inst findITerm [expr { [string match *_inv_* [$master getName]] ? "Y" : "X" }]] getNet]
      if { $output != "NULL" } {
        set pins [concat $pins [brx_sinks_below $output [expr { $depth + 1 }]]]
      }
    }
  }
  return $pins
}

proc brx_clock_input_delay { input_pin sinks } {
  set arrivals {}
  foreach pin $sinks {
    set arrival [brx_arrival $pin]
    if { $arrival != "" } {
      lappend arrivals $arrival
    }
  }
  set start [brx_arrival $input_pin]
  if { [llength $arrivals] == 0 || $start == "" } {
    return ""
  }
  return [expr { [brx_mean $arrivals] - $start }]
}

set ::brx_adjust_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::brx_emptied {}
set block [ord::get_db_block]

# CLOCK GATES AND MULTIPLEXERS
# Each clock input is moved to the arrival that puts the mean of the flops below it on
# the flops' mean. The gates go twice, since each move shifts that mean, and the
# multiplexers last.
foreach pass {1 2 3} {
  estimate_parasitics -placement
  set flop_mean [brx_mean [brx_flop_arrivals]]
  set nets [brx_tree_nets]
  utl::report [format "Tree adjustment %d: flops' mean arrival %.3f ns, %d tree nets with room" \
    $pass $flop_mean [llength $nets]]
  foreach inst [$block getInsts] {
    set name [brx_name $inst]
    set master [[$inst getMaster] getName]
    if { $pass < 3 && [string match *lgcp* $master] } {
      set delay [brx_clock_input_delay "[$inst getName]/CLK" [brx_sinks_below [[$inst findITerm GCLK] getNet] 0]]
      set iterm [$inst findITerm CLK]
    } elseif { $pass == 3 && [string match *u_clkrst/u_half_buf $name] } {
      # The toggle flop drives the divider's buffer; the half-rate flops sit below the
      # clock multiplexer that follows it.
      set toggle ""
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set toggle [$iterm getInst]
        }
      }
      set half_mux [brx_find_cell "*u_clkrst/u_half_clk_mux/u_mux"]
      if { $toggle == "" || [llength $half_mux] != 1 } {
        utl::error FLW 952 "The clk_half divider's toggle flop or multiplexer was not found."
      }
      # With its own clock multiplexer, the flop is moved by that multiplexer's
      # functional input.
      set iterm [$toggle findITerm CLK]
      set toggle_mux [brx_toggle_clock_mux]
      if { $toggle_mux != "" } {
        set iterm [$toggle_mux findITerm A0]
      }
      set delay [brx_clock_input_delay [brx_iterm_name $iterm] \
        [brx_sinks_below [[[lindex $half_mux 0] findITerm X] getNet] 0]]
    } elseif { $pass == 3 && [string match *_clk_mux/u_mux $name] } {
      # The functional input stands for the core clock input, which is off in this mode.
      set delay [brx_clock_input_delay "[$inst getName]/A0" [brx_sinks_below [[$inst findITerm X] getNet] 0]]
      set iterm [$inst findITerm A1]
    } elseif { $pass == 3 && [$inst getName] == "clkmux_toggle" } {
      # The divider's multiplexer puts its flop on the flops' mean in shift from A1.
      set iterm [$inst findITerm A1]
      set delay [brx_clock_input_delay "[$inst getName]/A0" [list [brx_iterm_name [[brx_toggle_flop] findITerm CLK]]]]
    } elseif { $pass == 3 && [dict exists $::brx_falling_clocks [$inst getName]] } {
      # A falling-edge copy of a multiplexer is placed by its flops' arrivals in shift.
      set iterm [$inst findITerm A1]
      set arrivals [brx_mux_shift_arrivals $inst [dict get $::brx_falling_clocks [$inst getName]]]
      set delay ""
      if { [llength $arrivals] > 0 } {
        set delay [expr { [brx_mean $arrivals] - [brx_arrival [brx_iterm_name $iterm]] }]
      }
    } else {
      continue
    }
    if { $delay == "" } {
      utl::warn FLW 951 "No clock arrival below $name, left as built."
      continue
    }
    set before [brx_arrival [brx_iterm_name $iterm]]
    set after [brx_retarget $iterm [expr { $flop_mean - $delay }] $nets]
    utl::report "  [brx_iterm_name $iterm] at $before ns, $delay ns to its flops, joins a net at $after ns"
  }
}

# SRAM CLOCK PINS
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach port {A_CLK B_CLK CLK} {
    set iterm [$inst findITerm $port]
    if { $iterm == "NULL" } {
      continue
    }
    set before [brx_arrival [brx_iterm_name $iterm]]
    set after [brx_retarget $iterm [expr { $flop_mean - 0.3 }] $nets]
    utl::report "  [brx_iterm_name $iterm] at $before ns joins a net at $after ns"
  }
}

# Tree buffers left without a load are removed.
foreach net [brx_by_name $::brx_emptied] {
  if { [llength [$net getITerms]] == 1 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
  }
}
