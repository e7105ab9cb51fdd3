# CLOCK BALANCE ON THE EXTRACTION
# The tree stage pads every branch to one arrival on placement parasitics, and routing
# spreads it again: in run 15 before the ECO, sign-off's extraction put the SRAM clock
# pins 0.17 to 0.47 ns ahead of the flops' median instead of 0.3 ns, and six per-carrier
# gates of sched 0.46 ns after it, for 0.93 ns of skew against 0.6 ns. This round moves
# the outliers back on the extraction of the routed chip: a branch more than 0.2 ns late
# loses delay in the padding chain in front of it, one step of the cell ladder a round,
# and each SRAM clock pin is brought to 0.25 ns ahead of the median, within 0.04 ns.
# A leaf net more than 0.25 ns early gets one padding cell, no more than keeps its latest
# flop 0.15 ns after the median. The round runs in each mode: in run 19 the sample port's
# rising flops, below the multiplexer input that only shift uses, came 0.35 ns before the
# median in shift and set its minimum (2.628 ns at the slow corner, 0.701 ns of skew),
# while in func they belong to smp_clk. remove_buffers, replace_cell and insert_buffer keep
# the other nets' extracted parasitics between rounds.
source $::env(BRX_FLOW_TCL)/divider.tcl
source $::env(BRX_FLOW_TCL)/clock_balance.tcl

set ::brx_clock_eco_ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_2}

# Padding cells that feed the pin alone, nearest the pin first.
proc brx_padding_chain { iterm } {
  set chain {}
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" || [llength [$net getITerms]] != 2 } {
      break
    }
    set driver [brx_net_driver $net]
    if { $driver == "" || ![string match clkpad_* [[$driver getInst] getName]] } {
      break
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $chain
}

# One step less delay in the chain in front of a pin: the slowest cell moves one step
# down the ladder, and once every cell is a buf_2 the one nearest the pin goes.
proc brx_shrink_chain { iterm } {
  set chain [brx_padding_chain $iterm]
  set best ""
  set best_rank 99
  foreach inst $chain {
    set rank [lsearch -exact $::brx_clock_eco_ladder [[$inst getMaster] getName]]
    if { $rank >= 0 && $rank < [llength $::brx_clock_eco_ladder] - 1 && $rank < $best_rank } {
      set best $inst
      set best_rank $rank
    }
  }
  if { $best != "" } {
    set cell [get_cells -of_objects [sta::find_pin "[$best getName]/X"]]
    replace_cell $cell [lindex $::brx_clock_eco_ladder [expr { $best_rank + 1 }]]
    return 1
  }
  if { [llength $chain] > 0 } {
    brx_bypass_buffer [lindex $chain 0]
    return 1
  }
  return 0
}

# remove_buffers merges the buffer's two nets, and incremental global routing then stops
# on the merged net (GRT-0703): runs 26 and 27 stopped so in the first clock round, and
# run 20 in a shift round. The buffer's load moves to its input net instead, and the
# buffer and its emptied net are deleted, so the router sees only pins that come and go.
proc brx_bypass_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A clock pin whose slew at the slow corner passes 0.22 ns (about 150 ps at the typical
# corner) gets a buf_4 of its own beside it. In run 15 a padding buf_4 drove
# u_dly_line/arr_phase beside it and wb_phase 370 um away, at 308 ps at the typical corner.
proc brx_clock_eco_stragglers { } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set far {}
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] > 0.22 } {
      lappend far [sta::sta_to_db_pin $pin]
    }
  }
  set count 0
  foreach iterm $far {
    set inst [$iterm getInst]
    if { [$iterm getNet] == "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    set index $count
    while { [[ord::get_db_block] findInst clkbuf_eco_straggler_$index] != "NULL" } {
      incr index
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin [brx_iterm_name $iterm]] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + 4 }]] \
      -buffer_name clkbuf_eco_straggler_$index -net_name clknet_eco_straggler_$index
    incr count
  }
  utl::report "Clock ECO: $count clock pins with a slow clock slew buffered."
}

proc brx_clock_eco { } {
  set ::brx_pad_count 900000
  set full [expr { $::env(BRX_ECO_MODE) == "func" }]
  if { $full } {
    brx_clock_eco_stragglers
  }
  set late_margin 0.2
  set early_margin 0.25
  set sram_lead 0.25
  set sram_tolerance 0.04
  set block [ord::get_db_block]
  for { set round 1 } { $round <= 6 } { incr round } {
    set leaves [brx_leaf_nets]
    set arrivals {}
    foreach leaf $leaves {
      lappend arrivals [lindex $leaf 1]
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
    set first [lindex [lsort -real -index 1 $leaves] 0]

    # The shift round only pads early leaves: the functional round has set the rest, and
    # a buffer that one round inserts and a later one removes left incremental global
    # routing without the net's route (GRT-0703 in run 20's test of the shift round).
    set gates 0
    set nets 0
    set half 0
    if { $full } {
      # Clock gates by their latest leaf
      set latest [dict create]
      foreach leaf $leaves {
        set gate [brx_gate_above [lindex $leaf 0]]
        if { $gate != "" && (![dict exists $latest $gate] || [dict get $latest $gate] < [lindex $leaf 2]) } {
          dict set latest $gate [lindex $leaf 2]
        }
      }
      set gates 0
      dict for {gate arrival} $latest {
        if { $arrival > $median + $late_margin } {
          incr gates [brx_shrink_chain [$gate findITerm CLK]]
        }
      }

      # Leaf nets not under a gate
      set nets 0
      foreach leaf $leaves {
        lassign $leaf net mean most root
        if { $most > $median + $late_margin && [llength $root] == 1 && [brx_gate_above $net] == "" } {
          incr nets [brx_shrink_chain [lindex $root 0]]
        }
      }

      # Half-rate branches
      set half 0
      foreach buffer [brx_find_cell clkbuf_half_branch_*] {
        set most 0.0
        foreach iterm [brx_clock_pins_below [[$buffer findITerm X] getNet] 0] {
          if { [[[$iterm getInst] getMaster] isSequential] } {
            set arrival [brx_arrival [brx_iterm_name $iterm]]
            if { $arrival != "" } {
              set most [expr { max($most, $arrival) }]
            }
          }
        }
        if { $most > $median + $late_margin } {
          incr half [brx_shrink_chain [$buffer findITerm A]]
        }
      }
    }

    # Early leaf nets, under a gate or not
    set early 0
    foreach leaf $leaves {
      lassign $leaf net mean most root
      if { $mean < $median - $early_margin && [llength $root] == 1 } {
        set delay [expr { min($median - $mean, $median + $late_margin - 0.05 - $most) }]
        incr early [brx_pad_root [list [brx_padding_point [lindex $root 0]]] $delay]
      }
    }

    set srams 0
    if { $full } {
      # SRAM clock pins
      set srams 0
      foreach inst [$block getInsts] {
        if { ![[$inst getMaster] isBlock] } {
          continue
        }
        foreach port {A_CLK B_CLK CLK} {
          set iterm [$inst findITerm $port]
          if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
            continue
          }
          set arrival [brx_arrival [brx_iterm_name $iterm]]
          if { $arrival == "" } {
            continue
          }
          set deficit [expr { $median - $sram_lead - $arrival }]
          if { $deficit > $sram_tolerance } {
            set point [brx_padding_point $iterm]
            set cell [brx_padding_cell $deficit]
            if { $cell == "" } {
              set cell sg13g2_buf_2
            }
            if { $point == $iterm } {
              incr srams [brx_pad_root [list $iterm] $deficit]
            } else {
              brx_insert_cell $cell [list [sta::find_pin [brx_iterm_name $point]]]
              incr srams
            }
          } elseif { $deficit < -$sram_tolerance } {
            incr srams [brx_shrink_chain $iterm]
          }
        }
      }
    }
    utl::report [format "Clock ECO round %d: leaf median %.3f ns, leaf means %.3f (%s) to %.3f ns; %d gates, %d leaf nets and %d half-rate branches advanced, %d early leaf nets padded, %d SRAM pins moved" \
      $round $median [lindex $arrivals 0] [[lindex $first 0] getName] [lindex $arrivals end] $gates $nets $half $early $srams]
    if { $gates + $nets + $half + $early + $srams == 0 } {
      break
    }
  }
}

# SHIFT CLOCK OF THE FALLING-EDGE FLOPS
# In shift the sample port's falling-edge capture flops take scan_en on a half-cycle path
# from the tester's 20 ns input delay, whose only slack is the clock's insertion at the
# fast corner. Run 15 missed it by 0.037 ns there, after run 14's multiplexer copies had
# tapped their clock earlier, and repair_timing reached only -0.026 ns by sizing the scan
# enable's buffers. Each copy's core clock input A1, which only shift uses, therefore gets
# buf_2 cells in the fast shift round until the flops below it meet setup with 0.02 ns to
# spare, five steps at most. Every step adds about 2.4 times as much at the slow corner,
# where the clock tree's skew is held: run 19's two buf_2 (0.095 ns at the fast corner)
# put these flops at 3.33 ns there, 0.37 ns after the median. The later steps are
# therefore finer: the buffers below the copy from buf_4 to buf_2 (0.014 ns at the fast
# corner in run 20's test), then the first buf_2 to a buf_1, and only then a second
# buf_2. The spare is 0.01 ns, since run 19's estimate read 0.007 ns under sign-off.
proc brx_falling_shift_setup { } {
  if { ![info exists ::brx_pad_count] } {
    set ::brx_pad_count 950000
  }
  foreach copy [brx_find_cell clkmux_fall_*] {
    set flops {}
    foreach iterm [brx_clock_pins_below [[$copy findITerm X] getNet] 0] {
      set inst [$iterm getInst]
      if { [string match *_inv_* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] != "NULL" } {
        foreach below [brx_clock_pins_below [[$inst findITerm Y] getNet] 0] {
          lappend flops [$below getInst]
        }
      } elseif { [[$inst getMaster] isSequential] } {
        lappend flops $inst
      }
    }
    set below {}
    foreach iterm [[[$copy findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] == "sg13g2_buf_4" } {
        lappend below [$iterm getInst]
      }
    }
    set added 0
    set resized 0
    for { set step 0 } { $step <= 5 } { incr step } {
      set worst 1e9
      foreach inst $flops {
        set pin [sta::find_pin "[$inst getName]/SCE"]
        if { $pin != "NULL" && $pin != "" } {
          set slack [get_property $pin slack_max]
          if { $slack != "" && $slack < $worst } {
            set worst $slack
          }
        }
      }
      if { $worst >= 0.01 || $step == 5 } {
        break
      }
      if { $step == 1 && [llength $below] > 0 } {
        foreach inst $below {
          replace_cell [get_cells -of_objects [sta::find_pin "[$inst getName]/X"]] sg13g2_buf_2
          incr resized
        }
        continue
      }
      set driver [brx_net_driver [[$copy findITerm A1] getNet]]
      if { $step == 2 && $driver != "" && [string match clkpad_* [[$driver getInst] getName]]
           && [[[$driver getInst] getMaster] getName] == "sg13g2_buf_2" } {
        replace_cell [get_cells -of_objects [sta::find_pin [brx_iterm_name $driver]]] sg13g2_buf_1
        incr resized
        continue
      }
      brx_insert_cell sg13g2_buf_2 [list [sta::find_pin [brx_iterm_name [brx_padding_point [$copy findITerm A1]]]]]
      incr added
    }
    utl::report [format "Falling-edge shift clock: %d buf_2 on %s/A1 and %d buffers made weaker for %d flops, worst scan enable setup then %.3f ns." \
      $added [$copy getName] $resized [llength $flops] $worst]
  }
}

# CLOCK WINDOW
# The earliest and latest clk_core insertion over the flop and SRAM clock pins, counted
# from the pad as the clock tree report counts it: the divider's toggle flop and the
# registers of the mode's other clocks are left out, and the half-rate flops are taken in.
proc brx_insertion { sta_pin } {
  get_property $sta_pin arrival_max_rise
  set path [sta::vertex_worst_arrival_path_rf [lindex [$sta_pin vertices] 0] rise max]
  if { $path == "NULL" || $path == "" } {
    return ""
  }
  set pins [$path pins]
  set inverted 0
  foreach { output input } [lrange $pins 1 end-1] {
    if { [get_property [get_lib_cells -of_objects [get_cells -of_objects $output]] is_inverter] } {
      set inverted [expr { !$inverted }]
    }
  }
  set source [lindex $pins end]
  if { [get_full_name $source] == "u_core/u_clkrst/u_half_buf/X" } {
    set source [sta::find_pin clk_core]
    set inverted 0
  }
  set start [get_property $source [expr { $inverted ? "arrival_max_fall" : "arrival_max_rise" }]]
  return [expr { [$path arrival] * 1e9 - $start }]
}

proc brx_clock_window { } {
  set skipped [dict create]
  foreach other [get_clocks -quiet {smp_clk spi_sck clk_half}] {
    foreach pin [all_registers -clock $other -edge_triggered -clock_pins] {
      dict set skipped [get_full_name $pin] 1
    }
  }
  if { [llength [brx_find_cell "*u_clkrst/u_half_buf"]] == 1 } {
    dict set skipped [get_full_name [sta::find_pin "[[brx_toggle_flop] getName]/CLK"]] 1
  }
  set pins {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if { ![dict exists $skipped [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  if { [llength [get_clocks -quiet clk_half]] > 0 } {
    set pins [concat $pins [all_registers -clock clk_half -edge_triggered -clock_pins]]
  }
  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    set insertion [brx_insertion $pin]
    if { $insertion != "" } {
      set earliest [expr { min($earliest, $insertion) }]
      set latest [expr { max($latest, $insertion) }]
    }
  }
  if { $latest < $earliest } {
    utl::error FLW 914 "No clk_core clock pin has an arrival."
  }
  return [list $earliest $latest]
}

# USEFUL SKEW AT THE LAST SETUP MISSES
# Run 19 ended with one setup miss that sizing and pin swaps had left at +0.023 ns on the
# round's estimate and -0.041 ns at sign-off (u_uw_det/hist_q -> det_valid at the slow
# corner): the launch flop's branch arrived at 3.10 ns and the capture flop's at 2.59 ns
# with the early derate, so the path had lost 0.5 ns to the clock. After the setup repair
# of a functional round at the slow corner, each flop that still has less than the target
# on its inputs gets a buf_2 in front of its clock pin, up to three, while the paths that
# it launches keep 0.3 ns of setup slack and those that it captures 0.5 ns of hold slack
# at this corner (a buf_2 is about 0.12 ns at the slow corner and 0.05 ns at the fast
# one). At most 20 flops.
#
# The rounds after the clock balance rebalance nothing, so every buf_2 must leave the pin
# inside the clock targets as they stand: no later than 3.5 ns, than the latest clock pin
# now, or than the earliest plus 0.6 ns, each less a margin of 0.03 ns. A buf_2 before
# one clock pin added 0.109 to 0.118 ns on sign-off's extraction, so each step is judged
# at 0.13 ns after the pin's present arrival. The margin covers the two nets that the
# step touches, which the round estimates from placement until they are routed again:
# the leaf net, whose pins lie within the tree builder's 100 um clusters, and the buf_2's
# own few microns to the pin. The estimate gives routed clock wire about 14% too little
# capacitance (run 16), some 5 fF on such a leaf net, which is under 0.01 ns behind a
# leaf buffer at the slow corner, and the legalizer's move of the buf_2 by a few sites
# adds less. The margin is three times that.
#
# The round's estimate of the nets that sizing touched can read far better than the
# extraction: in run 21 the last round read det_valid at +0.15 ns, sign-off at -0.023 ns,
# and an extra round the same again (-0.027 ns). A round with the skew repair therefore
# also takes the flops under the target on the extraction read before its repairs. For
# them it credits half of what the estimate says sizing gained over that reading, and
# about 0.1 ns for each buf_2.
#
# The procedure returns the flops that it leaves under the target, each with its
# shortfall, for the data path repair that follows it.
set ::brx_max_insertion 3.5
set ::brx_max_skew 0.6
set ::brx_window_margin 0.03
set ::brx_buf_2_step 0.13

proc brx_setup_misses { target } {
  set misses [dict create]
  foreach pin [all_registers -edge_triggered -data_pins] {
    set slack [get_property $pin slack_max]
    if { $slack == "" || $slack >= $target } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { [get_property [get_lib_cells -of_objects $cell] is_memory] } {
      continue
    }
    set name [get_full_name $cell]
    if { ![dict exists $misses $name] || [lindex [dict get $misses $name] 1] > $slack } {
      dict set misses $name [list [sta::sta_to_db_inst $cell] $slack]
    }
  }
  return $misses
}

proc brx_capture_delay { target { extracted {} } } {
  if { ![info exists ::brx_pad_count] } {
    set ::brx_pad_count 970000
  }
  set flops [brx_setup_misses $target]
  dict for {name entry} $extracted {
    if { ![dict exists $flops $name] } {
      dict set flops $name [list [lindex $entry 0] 1e9]
    }
  }
  lassign [brx_clock_window] earliest latest
  set ceiling [expr { min($::brx_max_insertion, $latest, $earliest + $::brx_max_skew) - $::brx_window_margin }]
  utl::report [format "Capture delay: clock window %.3f to %.3f ns, no clock pin delayed past %.3f ns." \
    $earliest $latest $ceiling]
  set delayed 0
  set cells 0
  set short [dict create]
  foreach name [lrange [lsort [dict keys $flops]] 0 19] {
    set inst [lindex [dict get $flops $name] 0]
    set before 1e9
    if { [dict exists $extracted $name] } {
      set before [lindex [dict get $extracted $name] 1]
    }
    if { [$inst findITerm CLK] == "NULL" || [$inst findITerm Q] == "NULL"
         || [[$inst findITerm CLK] getNet] == "NULL" } {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "CLK" && [$iterm getNet] != "NULL" } {
        lappend inputs [sta::find_pin [brx_iterm_name $iterm]]
      }
    }
    set clock_pin [sta::find_pin [brx_iterm_name [$inst findITerm CLK]]]
    set added 0
    set windowed 0
    for { set step 0 } { $step <= 3 } { incr step } {
      set setup_in 1e9
      set hold_in 1e9
      foreach pin $inputs {
        set slack [get_property $pin slack_max]
        if { $slack != "" } {
          set setup_in [expr { min($setup_in, $slack) }]
        }
        set slack [get_property $pin slack_min]
        if { $slack != "" } {
          set hold_in [expr { min($hold_in, $slack) }]
        }
      }
      set setup_out [get_property [sta::find_pin [brx_iterm_name [$inst findITerm Q]]] slack_max]
      if { $setup_out == "" } {
        set setup_out 1e9
      }
      set arrival [brx_insertion $clock_pin]
      if { $step == 0 } {
        set estimated $setup_in
      }
      if { $before < $estimated } {
        set setup_in [expr { min($setup_in, $before + ($estimated - $before) / 2.0 + 0.1 * $added) }]
      }
      if { $setup_in >= $target || $setup_out < 0.3 || $hold_in < 0.5 || $step == 3 } {
        break
      }
      if { $arrival == "" || $arrival + $::brx_buf_2_step > $ceiling } {
        set windowed 1
        break
      }
      brx_insert_cell sg13g2_buf_2 [list [sta::find_pin [brx_iterm_name [brx_padding_point [$inst findITerm CLK]]]]]
      incr added
    }
    if { $added > 0 } {
      incr delayed
      incr cells $added
    }
    if { $setup_in < $target } {
      dict set short $name [expr { $target - $setup_in }]
    }
    utl::report [format "Capture delay: %s, %d buf_2, clock %.3f ns%s, input setup slack then %.3f ns, output setup %.3f ns, input hold %.3f ns." \
      $name $added $arrival [expr { $windowed ? " (window)" : "" }] $setup_in $setup_out $hold_in]
  }
  utl::report "Capture delay: $delayed of [dict size $flops] flops under $target ns, $cells buf_2, [dict size $short] left to the data path."
  return $short
}

# SETUP REPAIR
# Buffer removal is left out, because incremental global routing then stops on the merged
# net (GRT-0703). Rebuffering builds each new net from its global route, and after a round
# that rerouted nets some routes are incomplete: run 18's second round stopped there with
# RSZ-0074. Setup is then repaired again without buffering, by sizing, pin swaps and
# cloning.
proc brx_repair_setup { margin } {
  if { [catch { repair_timing -setup -setup_margin $margin -repair_tns 100 \
                  -skip_buffer_removal -verbose } message] } {
    utl::warn FLW 913 "Setup repair stopped ($message), repeated without buffering."
    repair_timing -setup -setup_margin $margin -repair_tns 100 \
      -skip_buffer_removal -skip_buffering -verbose
  }
}

proc brx_input_slack { name } {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    set slack [get_property $pin slack_max]
    if { $slack != "" && [get_property $pin lib_pin_name] != "CLK" } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

# What the clock window leaves short of the capture delay's target goes to the data path.
# Each such flop's clock pin gets the clock's setup uncertainty plus its shortfall, and the
# setup repair runs again, so that it works on these endpoints by what the clock could not
# give. A pin's uncertainty replaces the clock's, whose value is read from the slack that a
# zero uncertainty on the pin gives back.
proc brx_repair_short { short margin } {
  if { [dict size $short] == 0 } {
    return
  }
  set first [lindex [dict keys $short] 0]
  set slack [brx_input_slack $first]
  set_clock_uncertainty -setup 0.0 [get_pins $first/CLK]
  set uncertainty [expr { [brx_input_slack $first] - $slack }]
  dict for {name shortfall} $short {
    set_clock_uncertainty -setup [expr { $uncertainty + $shortfall }] [get_pins $name/CLK]
  }
  utl::report [format "Data path repair of %d flops left short by the clock window, clock uncertainty %.3f ns." \
    [dict size $short] $uncertainty]
  brx_repair_setup $margin
  dict for {name shortfall} $short {
    unset_clock_uncertainty -setup [get_pins $name/CLK]
    utl::report [format "Data path repair: %s, %.3f ns short, input setup slack then %.3f ns." \
      $name $shortfall [brx_input_slack $name]]
  }
}
