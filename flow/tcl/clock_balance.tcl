# CLOCK QUERIES
# Edits made through the database alone (a pin moved to another net, a padding cell
# removed) leave the estimator's incremental state behind, and the next timing query
# then stopped with EST-0104. Such edits mark the parasitics stale, and they are
# estimated again in full before the next query or insertion.
set ::brx_parasitics_stale 0

proc brx_estimate { } {
  estimate_parasitics -placement
  set ::brx_parasitics_stale 0
}

proc brx_arrival { pin { edge rise } } {
  return [brx_pin_arrival [sta::find_pin $pin] $edge]
}

proc brx_pin_arrival { sta_pin { edge rise } } {
  if { $sta_pin == "NULL" || $sta_pin == "" } {
    return ""
  }
  if { $::brx_parasitics_stale } {
    brx_estimate
  }
  get_property $sta_pin arrival_max_$edge
  set path [sta::vertex_worst_arrival_path_rf [lindex [$sta_pin vertices] 0] $edge max]
  if { $path == "NULL" || $path == "" } {
    return ""
  }
  return [expr { [$path arrival] * 1e9 }]
}

proc brx_iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc brx_mean { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [expr { $sum / max(1, [llength $values]) }]
}

# CLOCK TRUNK
# The tree builder leaves the clk_core pad driving its root buffers at the core centre
# through about 1.1 mm of bare wire (0.82 ns slew at their inputs in run 09). A chain of
# buf_16 from the pad to the centroid of those roots replaces that wire, one every 500 um.
# On run 09's placement one every 300 um was 0.12 ns slower to the roots than the bare wire.
proc brx_clock_trunk { } {
  # The hook's own edits leave the resizer's parasitics stale (EST-0104 otherwise).
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pad [$block findInst u_pad_clk_core]
  set net [[$pad findITerm p2c] getNet]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    utl::error FLW 971 "The clk_core pad drives no clock tree."
  }
  set end_x [expr { $sum_x / [llength $loads] }]
  set end_y [expr { $sum_y / [llength $loads] }]
  set core [$block getCoreArea]
  set pin [[$pad findITerm p2c] getBBox]
  set start_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set start_y [expr { max([$core yMin] + 5 * $dbu, min([$core yMax] - 5 * $dbu, ([$pin yMin] + [$pin yMax]) / 2)) }]
  set rise [expr { abs($end_y - $start_y) }]
  set length [expr { $rise + abs($end_x - $start_x) }]
  set stages [expr { max(1, int(ceil($length / (500.0 * $dbu)))) }]

  set pins {}
  foreach iterm $loads {
    lappend pins [sta::find_pin [brx_iterm_name $iterm]]
  }
  for { set stage [expr { $stages - 1 }] } { $stage >= 0 } { incr stage -1 } {
    set along [expr { $length * $stage / double($stages) }]
    if { $along <= $rise } {
      set x $start_x
      set y [expr { $start_y + ($end_y > $start_y ? 1 : -1) * $along }]
    } else {
      set x [expr { $start_x + ($end_x > $start_x ? 1 : -1) * ($along - $rise) }]
      set y $end_y
    }
    # Each new buffer drives the loads or the stage after it, so the chain is built from
    # its far end back to the pad.
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clkbuf_trunk_$stage -net_name clknet_trunk_$stage]
    set pins [get_pins -of_objects $buffer -filter "direction==input"]
    if { $stage == $stages - 1 } {
      set ::brx_trunk_last [get_full_name $buffer]
    }
  }
  utl::report "Clock trunk: $stages buf_16 over [expr { $length / $dbu }] um from the clk_core pad."
}

# EXPRESS BRANCHES
# A clock gate whose flops spread far from the core's centre can stay late after it has
# climbed as far as brx_advance_root allows: in run 28's second trial the nco_rot gate sat
# on a leaf net at 2.42 ns in the north-east corner, and its tree of 209 flops, which
# reach 900 um south of it, put its latest leaf at 3.87 ns against the 3.15 ns target.
# Such a gate gets a line of its own from the trunk's last buffer, a buf_16 every 400 um
# like the tree's own branches, and the padding then delays it as any other gate. The
# line's first buffer stands beside the trunk buffer, so the trunk's net carries no long
# wire, and at most four lines leave it.
set ::brx_express_count 0
set ::brx_express_step 400

proc brx_express { iterm } {
  if { ![info exists ::brx_trunk_last] || $::brx_express_count >= 4 } {
    return 0
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set trunk [$block findInst $::brx_trunk_last]
  if { $trunk == "NULL" } {
    return 0
  }
  set source [[$trunk findITerm X] getNet]
  if { [llength [$source getITerms]] > 7 } {
    return 0
  }
  if { $::brx_parasitics_stale } {
    brx_estimate
  }
  lassign [$trunk getLocation] start_x start_y
  lassign [[$iterm getInst] getLocation] end_x end_y
  set rise [expr { abs($end_y - $start_y) }]
  set length [expr { $rise + abs($end_x - $start_x) }]
  set stages [expr { max(1, int(ceil($length / double($::brx_express_step * $dbu)))) }]
  set index $::brx_express_count
  incr ::brx_express_count
  set pins [list [sta::find_pin [brx_iterm_name $iterm]]]
  set first ""
  for { set stage [expr { $stages - 1 }] } { $stage >= 0 } { incr stage -1 } {
    set along [expr { $length * $stage / double($stages) }]
    if { $along <= $rise } {
      set x $start_x
      set y [expr { $start_y + ($end_y > $start_y ? 1 : -1) * $along }]
    } else {
      set x [expr { $start_x + ($end_x > $start_x ? 1 : -1) * ($along - $rise) }]
      set y $end_y
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clkbuf_express_${index}_$stage -net_name clknet_express_${index}_$stage]
    set pins [get_pins -of_objects $buffer -filter "direction==input"]
    set first [sta::sta_to_db_inst $buffer]
  }
  # The line was built on the gate's old net; its first buffer now takes the trunk.
  set input [$first findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $source
  lappend ::brx_emptied_express $old
  set ::brx_parasitics_stale 1
  utl::report "Express branch $index: [brx_iterm_name $iterm] fed from [$trunk getName] through $stages buf_16 over [expr { $length / $dbu }] um."
  return 1
}

# HALF-RATE MULTIPLEXER
# The clk_half multiplexer drives the half-rate tree's root and the sb_clk output buffer,
# about 400 um apart on either side (0.26 pF, 0.68 ns in run 09). Each load gets a buf_16
# beside the multiplexer.
proc brx_buffer_half_mux { } {
  set mux [brx_find_cell "*u_clkrst/u_half_clk_mux/u_mux"]
  if { [llength $mux] != 1 } {
    utl::error FLW 972 "The clk_half multiplexer was not found."
  }
  set mux [lindex $mux 0]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$mux getLocation] x y
  set index 0
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [sta::find_pin [brx_iterm_name $iterm]] \
      -location [list [expr { $x / double($dbu) + 8 * $index }] [expr { $y / double($dbu) + 4 }]] \
      -buffer_name clkbuf_half_mux_$index -net_name clknet_half_mux_$index
    incr index
  }
  utl::report "Buffered $index loads of the clk_half multiplexer."

  # The toggle flop's output also feeds the scan chain, up to a millimetre away, and that
  # wire slowed clk_half by 1.4 ns until repair buffered it. The far loads get a buffer
  # beside the flop, so the divider drives only its own cells.
  set half_buffer [lindex [brx_find_cell "*u_clkrst/u_half_buf"] 0]
  set toggle [brx_driver [$half_buffer findITerm A]]
  set far {}
  foreach iterm [[[$half_buffer findITerm A] getNet] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] != $half_buffer
         && ![string match *_inv_* [[[$iterm getInst] getMaster] getName]] } {
      lappend far [sta::find_pin [brx_iterm_name $iterm]]
    }
  }
  if { [llength $far] > 0 } {
    lassign [$toggle getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $far \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) - 4 }]] \
      -buffer_name half_toggle_fanout -net_name half_toggle_fanout
  }
}

# DIVIDER CLOCK MULTIPLEXER
# The toggle flop is clocked ahead of the core clock's flops by the delay of the half-rate
# tree below it (1.73 ns at the tree stage of run 14). In shift, where scan_en reaches
# every register and clk_half is not used, that put it 1.48 ns from the mean in run 13 and
# 1.56 ns in run 14, against sign-off's 1.2 ns for registers on port paths. A copy of the
# clk_half multiplexer, with the toggle flop's clock on both inputs and test_mode on its
# select, now drives the flop's clock pin. Its functional input A0 is tapped early, and
# its test input A1 is padded to the flops' target like the other multiplexers' core
# clock inputs. Both inputs carry clk_core, so the flop's function is unchanged.
proc brx_toggle_mux { } {
  set block [ord::get_db_block]
  set toggle [brx_toggle_flop]
  set half_mux [lindex [brx_find_cell "*u_clkrst/u_half_clk_mux/u_mux"] 0]
  if { $toggle == "" || $half_mux == "" } {
    utl::error FLW 973 "The clk_half divider's toggle flop or multiplexer was not found."
  }
  set clock [$toggle findITerm CLK]
  set source [$clock getNet]
  set copy [odb::dbInst_create $block [$half_mux getMaster] clkmux_toggle]
  set output [odb::dbNet_create $block clknet_toggle]
  $output setSigType CLOCK
  [$copy findITerm A0] connect $source
  [$copy findITerm A1] connect $source
  [$copy findITerm S] connect [[$half_mux findITerm S] getNet]
  $clock disconnect
  $clock connect $output
  [$copy findITerm X] connect $output
  lassign [$toggle getLocation] x y
  $copy setLocation $x [expr { $y + round(4.0 * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
  $copy setPlacementStatus PLACED
  set ::brx_parasitics_stale 1
  utl::report "Divider clock: [$toggle getName] clocked through [$copy getName]."
}

proc brx_toggle_clock_mux { } {
  set driver [brx_driver [[brx_toggle_flop] findITerm CLK]]
  if { $driver != "" && [$driver getName] == "clkmux_toggle" } {
    return $driver
  }
  return ""
}

# HALF-RATE BRANCH
# The tree builder gave the 19 half-rate flops an H-tree of five levels from the
# multiplexer (1.2 ns), since they lie along the east edge, far from its root. They are
# fed instead like the capture flops, one buf_16 for each cluster of clock pins straight
# from the multiplexer's buffer, and the divider's toggle flop is then delayed to match.
# A cluster holds the pins within 300 um of its first one, eight at most. Groups of four
# taken in order of height put data_q[9] with flops 400 um away, and its own straggler
# buffer then made it 0.27 ns later than any other half-rate flop (run 12).
proc brx_half_clusters { keyed radius } {
  set groups {}
  while { [llength $keyed] > 0 } {
    lassign [lindex $keyed 0] seed_y seed_x
    set near {}
    foreach entry $keyed {
      set distance [expr { abs([lindex $entry 0] - $seed_y) + abs([lindex $entry 1] - $seed_x) }]
      if { $distance <= $radius } {
        lappend near [list $distance $entry]
      }
    }
    set group {}
    foreach item [lrange [lsort -integer -index 0 $near] 0 7] {
      lappend group [lindex $item 1]
    }
    lappend groups $group
    set rest {}
    foreach entry $keyed {
      if { [lsearch -exact $group $entry] < 0 } {
        lappend rest $entry
      }
    }
    set keyed $rest
  }
  return $groups
}

proc brx_clock_pins_below { net depth } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || $depth > 12 } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isSequential] } {
      lappend pins $iterm
    } elseif { [string match *_inv_* $master] } {
      lappend pins $iterm
    } elseif { [string match *_buf_* $master] && [[$inst findITerm X] getNet] != "NULL" } {
      set pins [concat $pins [brx_clock_pins_below [[$inst findITerm X] getNet] [expr { $depth + 1 }]]]
    }
  }
  return $pins
}

proc brx_remove_empty_buffers { nets } {
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    if { ![string match *_buf_* [[$driver getMaster] getName]] } {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
    if { $input != "NULL" } {
      lappend nets $input
    }
  }
}

proc brx_half_branch { } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  set mux [lindex [brx_find_cell "*u_clkrst/u_half_clk_mux/u_mux"] 0]
  set moved 0
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if { ![$iterm isInputSignal] || ![string match *_buf_* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set source [[[$iterm getInst] findITerm X] getNet]
    set sinks [brx_clock_pins_below $source 0]
    if { [llength $sinks] == 0 } {
      continue
    }
    set keyed {}
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      lappend keyed [list $y $x [brx_iterm_name $sink] $sink]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]

    # Seven clusters at most, so that the buffer stays within the fanout limit of 8 with
    # the register tree root that the tree builder leaves on it.
    set room 7
    set radius [expr { 300 * [[ord::get_db_tech] getDbUnitsPerMicron] }]
    set groups [brx_half_clusters $keyed $radius]
    while { [llength $groups] > $room } {
      set radius [expr { $radius * 2 }]
      set groups [brx_half_clusters $keyed $radius]
    }
    set emptied {}
    set index 0
    foreach group $groups {
      incr index
      set buffer [odb::dbInst_create $block $buffer_master "clkbuf_half_branch_$index"]
      set net [odb::dbNet_create $block "clknet_half_branch_$index"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set sink [lindex $entry 3]
        lappend emptied [$sink getNet]
        $sink disconnect
        $sink connect $net
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      incr moved [llength $group]
    }
    brx_remove_empty_buffers [lsort -unique $emptied]
  }
  utl::report "Half-rate branch: $moved clock pins on buffers straight from the multiplexer."
}

# FALLING-EDGE BRANCHES
# In shift the falling-edge flops below a clock multiplexer take the core clock's falling
# edge, which the clk_core pad passes 0.63 ns after a rising one at the slow corner (1.07
# against 0.44 ns). On the same multiplexer input as the rising-edge flops they came that
# much later (3.74 ns for the sample port's in run 12), and the SPI flops were held 0.8 ns
# early by their one falling-edge flop. Each multiplexer's falling-edge flops therefore get
# a copy of it, with the same inputs and select, whose core clock input is then tapped
# earlier on the tree. The copy drives their inverters, at most eight on each buffer.
set ::brx_falling_clocks [dict create]

proc brx_falling_branch { pattern clock } {
  set block [ord::get_db_block]
  set mux [lindex [brx_find_cell $pattern] 0]
  set keyed {}
  foreach iterm [brx_clock_pins_below [[$mux findITerm X] getNet] 0] {
    set inst [$iterm getInst]
    if { ![string match *_inv_* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] == "NULL" } {
      continue
    }
    if { [llength [brx_clock_pins_below [[$inst findITerm Y] getNet] 0]] > 0 } {
      lassign [$inst getLocation] x y
      lappend keyed [list $y $x [$inst getName] $iterm]
    }
  }
  if { [llength $keyed] == 0 } {
    return
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]

  regsub {^u_(.*)_mux$} [lindex [split [brx_name $mux] /] end-1] {\1} label
  set copy [odb::dbInst_create $block [$mux getMaster] clkmux_fall_$label]
  set root [odb::dbNet_create $block clknet_fall_$label]
  $root setSigType CLOCK
  foreach pin {A0 A1 S} {
    [$copy findITerm $pin] connect [[$mux findITerm $pin] getNet]
  }
  [$copy findITerm X] connect $root
  dict set ::brx_falling_clocks [$copy getName] $clock

  set groups [expr { ([llength $keyed] + 7) / 8 }]
  set size [expr { ([llength $keyed] + $groups - 1) / $groups }]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set emptied {}
  set sum_x 0
  set sum_y 0
  for { set first 0 } { $first < [llength $keyed] } { incr first $size } {
    set group [lrange $keyed $first [expr { $first + $size - 1 }]]
    set net $root
    if { $groups > 1 } {
      set index [expr { $first / $size }]
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_fall_${label}_$index]
      set net [odb::dbNet_create $block clknet_fall_${label}_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $root
      [$buffer findITerm X] connect $net
    }
    set group_x 0
    set group_y 0
    foreach entry $group {
      set sink [lindex $entry 3]
      lappend emptied [$sink getNet]
      $sink disconnect
      $sink connect $net
      incr group_x [lindex $entry 1]
      incr group_y [lindex $entry 0]
    }
    set group_x [expr { $group_x / [llength $group] }]
    set group_y [expr { $group_y / [llength $group] }]
    if { $groups > 1 } {
      $buffer setLocation $group_x $group_y
      $buffer setPlacementStatus PLACED
    }
    incr sum_x $group_x
    incr sum_y $group_y
  }
  $copy setLocation [expr { $sum_x / $groups }] [expr { $sum_y / $groups }]
  $copy setPlacementStatus PLACED
  brx_remove_empty_buffers [brx_by_name $emptied]
  utl::report "Falling-edge branch: [llength $keyed] inverters below [brx_name $mux] moved to [$copy getName]."
}

# LATENCY PADDING
# Every part of the core clock's tree is brought to one arrival at its flops by delay
# cells at the root of each early part: at a clock gate's input for the whole subtree
# below it, at the driver of each leaf net still early, and at each SRAM clock pin for
# 0.3 ns ahead of the flops. A gate whose subtree ends later than that arrival is moved
# up the tree instead, one level at a time. A cell's delay depends on what it drives, so
# one cell is added to each early root per round and the tree is timed again between
# rounds, at the slow corner with the placement's parasitics. The target was set from
# the tree built on run 09's placement: 3.15 ns there, which left 0.35 ns of the limit
# for routing (run 09's insertion moved by up to 0.2 ns between its tree stage and
# sign-off).
set ::brx_clock_target 3.15
# Below a multiplexer the latest flop may go this far past the target.
set ::brx_clock_ceiling 3.35

# The largest cell whose delay stays within the deficit: about 0.6 to 0.7 ns, 0.26 to
# 0.4, 0.18 to 0.22 and 0.07 to 0.15 ns, by what each drives.
proc brx_padding_cell { delay } {
  foreach {least cell} {0.75 sg13g2_dlygate4sd3_1 0.40 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_4
                        0.09 sg13g2_buf_2} {
    if { $delay >= $least } {
      return $cell
    }
  }
  return ""
}

proc brx_insert_cell { cell pins } {
  if { $::brx_parasitics_stale } {
    brx_estimate
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
  lassign [$inst getLocation] x y
  # The ECO's rounds start their own numbering, and a later round skips the names that an
  # earlier one took.
  while { [[ord::get_db_block] findInst clkpad_$::brx_pad_count] != "NULL" } {
    incr ::brx_pad_count
  }
  set index $::brx_pad_count
  incr ::brx_pad_count
  return [insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name clkpad_$index -net_name clknet_pad_$index]
}

# Pads a root by one cell. Several flops, a flop or an SRAM pin first get a buffer of
# their own to drive them, and later cells go in front of it.
proc brx_pad_root { iterms delay } {
  set cell [brx_padding_cell $delay]
  if { $cell == "" } {
    return 0
  }
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta::find_pin [brx_iterm_name $iterm]]
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  if { [$master isBlock] } {
    # An SRAM clock pin needs a buf_16 to stay under the clock slew limit (a buf_8 gave
    # 181 ps at the typical corner).
    brx_insert_cell sg13g2_buf_16 $pins
  } elseif { [llength $iterms] > 1 || [$master isSequential] && ![string match *gcp* [$master getName]] } {
    brx_insert_cell sg13g2_buf_4 $pins
  } else {
    brx_insert_cell $cell $pins
  }
  return 1
}

proc brx_toggle_flop { } {
  set half_buffer [lindex [brx_find_cell "*u_clkrst/u_half_buf"] 0]
  return [brx_driver [$half_buffer findITerm A]]
}

# Leaf nets of the core clock: nets that drive flop clock pins, with those pins' mean
# arrival and the pin at which the net can be padded alone.
proc brx_leaf_nets { } {
  # Flops of the mode's other clocks also show behind the idle core clock input of their
  # multiplexer, and falling-edge flops arrive half a period late.
  set others {}
  foreach other [get_clocks -quiet {smp_clk spi_sck clk_half sb_clk}] {
    foreach pin [all_registers -clock $other -edge_triggered -clock_pins] {
      dict set others [get_full_name $pin] 1
    }
  }
  set half_period [expr { [get_property [get_clocks clk_core] period] / 2.0 }]
  set toggle [brx_toggle_flop]
  set flops {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property [get_lib_cells -of_objects $cell] is_memory] || [dict exists $others [get_full_name $pin]] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { [$iterm getInst] == $toggle } {
      continue
    }
    set net [$iterm getNet]
    set arrival [brx_pin_arrival $pin]
    if { $net == "NULL" || $arrival == "" } {
      continue
    }
    dict lappend flops $net [list $iterm $arrival]
  }
  set leaves {}
  dict for {net entries} $flops {
    set driver ""
    set others 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [lsearch -index 0 $entries $iterm] < 0 } {
        incr others
      }
    }
    set shift 0.0
    if { $driver != "" && [string match *_inv_* [[[$driver getInst] getMaster] getName]] } {
      set shift $half_period
    }
    set arrivals {}
    set pins {}
    foreach entry $entries {
      lappend pins [lindex $entry 0]
      lappend arrivals [expr { [lindex $entry 1] - $shift }]
    }
    set root ""
    if { $driver != "" && $others == 0 } {
      set master [[$driver getInst] getMaster]
      set name [$master getName]
      if { [string match *_buf_* $name] || [string match *_inv_* $name] || [string match *dlygate* $name] } {
        set root [list [[$driver getInst] findITerm A]]
      } elseif { [string match *gcp* $name] } {
        set root [list [[$driver getInst] findITerm CLK]]
      }
    } elseif { $driver != "" } {
      set root $pins
    }
    lappend leaves [list $net [brx_mean $arrivals] [tcl::mathfunc::max {*}$arrivals] $root]
  }
  return $leaves
}

proc brx_gate_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock gate above a net, through buffers and inverters, or "".
proc brx_gate_above { net } {
  for { set depth 0 } { $depth < 20 } { incr depth } {
    set driver [brx_gate_of $net]
    if { $driver == "" } {
      return ""
    }
    set name [[$driver getMaster] getName]
    if { [string match *gcp* $name] } {
      return $driver
    }
    if { ![string match *_buf_* $name] && ![string match *_inv_* $name] && ![string match *dlygate* $name] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

# The net feeding a pin, and that net's driver.
proc brx_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Nets that no clock pin is moved onto: the clk_core pad's net and the trunk's. On the
# 2,907 um die (run 28) the rounds moved late gates up the tree until the nco_rot and
# farrow gates, 2.4 and 1.8 mm away, hung on the trunk's first net, and every other
# pin's clock came 0.3 ns later through that stage.
proc brx_reserved_net { net } {
  set driver [brx_net_driver $net]
  if { $driver == "" } {
    return 1
  }
  set name [[$driver getInst] getName]
  return [expr { [string match clkbuf_trunk_* $name] || $name == "u_pad_clk_core" }]
}

# A pin is moved up only onto a net whose driver lies within this distance of it, so that
# a late branch does not slow a whole upper net with a long wire.
set ::brx_advance_reach 500

# Moves a late root one step earlier: past the padding cell that feeds it alone, which is
# removed, or else up to the net that feeds its driver, a tree buffer with room there.
# Only buffers have an input A; a driver without one (a multiplexer, the pad) ends the
# climb.
proc brx_advance_root { iterm } {
  set driver [brx_net_driver [$iterm getNet]]
  if { $driver == "" } {
    return 0
  }
  set inst [$driver getInst]
  set name [[$inst getMaster] getName]
  set input [$inst findITerm A]
  if { $input == "NULL" } {
    return 0
  }
  set parent [$input getNet]
  if { $parent == "NULL" } {
    return 0
  }
  if { [string match clkpad_* [$inst getName]] && [llength [[$iterm getNet] getITerms]] == 2 } {
    set output [$iterm getNet]
    $iterm disconnect
    $iterm connect $parent
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set ::brx_parasitics_stale 1
    return 1
  }
  if { ![string match *_buf_* $name] || [llength [$parent getITerms]] > 8 || [brx_reserved_net $parent] } {
    return 0
  }
  set upper [brx_net_driver $parent]
  lassign [[$iterm getInst] getLocation] x y
  lassign [[$upper getInst] getLocation] ux uy
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if { (abs($x - $ux) + abs($y - $uy)) > $::brx_advance_reach * $dbu } {
    return 0
  }
  $iterm disconnect
  $iterm connect $parent
  set ::brx_parasitics_stale 1
  return 1
}

# A pin already fed alone by a padding cell is padded in front of that cell.
proc brx_padding_point { iterm } {
  set driver [brx_net_driver [$iterm getNet]]
  if { $driver != "" && [string match clkpad_* [[$driver getInst] getName]]
       && [llength [[$iterm getNet] getITerms]] == 2 } {
    return [[$driver getInst] findITerm A]
  }
  return $iterm
}

# Arrivals in shift of the flops below a clock multiplexer. The functional constraints
# time the multiplexer from its functional input A0 alone, so each flop's delay from A0
# is added to the core clock's arrival at A1, on the edge that the flop takes.
proc brx_mux_shift_arrivals { mux clock } {
  set half_period [expr { [get_property [get_clocks $clock] period] / 2.0 }]
  set core_half_period [expr { [get_property [get_clocks clk_core] period] / 2.0 }]
  set functional [brx_iterm_name [$mux findITerm A0]]
  set core [brx_iterm_name [$mux findITerm A1]]
  set start(rise) [brx_arrival $functional]
  set start(fall) [brx_arrival $functional fall]
  set input(rise) [brx_arrival $core]
  set input(fall) [brx_arrival $core fall]
  foreach edge {rise fall} {
    if { $start($edge) == "" || $input($edge) == "" } {
      return {}
    }
  }
  set input(fall) [expr { $input(fall) - $core_half_period }]
  set start(fall) [expr { $start(fall) - $half_period }]
  set arrivals {}
  foreach iterm [brx_clock_pins_below [[$mux findITerm X] getNet] 0] {
    set inst [$iterm getInst]
    set edge rise
    set shift 0.0
    if { [string match *_inv_* [[$inst getMaster] getName]] } {
      if { [[$inst findITerm Y] getNet] == "NULL" } {
        continue
      }
      set iterm [lindex [brx_clock_pins_below [[$inst findITerm Y] getNet] 0] 0]
      set edge fall
      set shift $half_period
      if { $iterm == "" } {
        continue
      }
    }
    set arrival [brx_arrival [brx_iterm_name $iterm]]
    if { $arrival != "" } {
      lappend arrivals [expr { $input($edge) + $arrival - $shift - $start($edge) }]
    }
  }
  return $arrivals
}

proc brx_pad_latency { } {
  set ::brx_pad_count 0

  # The toggle flop's clock pin hung on a long net near the root (237 ps of slew at the
  # typical corner in run 09), so it got a buffer of its own first. It is now driven by
  # its own multiplexer beside it, whose functional input is padded below as the flop
  # was. The tree adjustment's edits leave the parasitics stale until they are estimated
  # again.
  estimate_parasitics -placement
  set toggle_mux [brx_toggle_clock_mux]
  if { $toggle_mux == "" } {
    brx_insert_cell sg13g2_buf_8 [list [sta::find_pin [brx_iterm_name [[brx_toggle_flop] findITerm CLK]]]]
  }

  set target $::brx_clock_target
  set tolerance 0.09
  set block [ord::get_db_block]
  set legalized 0
  set express [dict create]
  set ::brx_emptied_express {}
  for { set round 1 } { $round <= 12 } { incr round } {
    brx_estimate
    set leaves [brx_leaf_nets]

    # Clock gates by their latest leaf
    set latest [dict create]
    foreach leaf $leaves {
      set gate [brx_gate_above [lindex $leaf 0]]
      if { $gate != "" && (![dict exists $latest $gate] || [dict get $latest $gate] < [lindex $leaf 1]) } {
        dict set latest $gate [lindex $leaf 1]
      }
    }
    set moved 0
    set gates 0
    set padded_gates {}
    dict for {gate arrival} $latest {
      set clock [$gate findITerm CLK]
      if { $arrival > $target + $tolerance } {
        if { [brx_advance_root $clock] } {
          lappend padded_gates $gate
          incr moved
        } elseif { ![dict exists $express $gate] && [brx_express $clock] } {
          dict set express $gate 1
          lappend padded_gates $gate
          incr moved
        }
      } elseif { [brx_pad_root [list $clock] [expr { $target - $arrival }]] } {
        lappend padded_gates $gate
        incr gates
      }
    }

    # Leaf nets not under a gate changed in this round
    set nets 0
    foreach leaf $leaves {
      lassign $leaf net mean most root
      if { $root == "" || [brx_gate_above $net] in $padded_gates } {
        continue
      }
      if { $mean > $target + $tolerance && [llength $root] == 1 } {
        incr moved [brx_advance_root [lindex $root 0]]
        continue
      }
      incr nets [brx_pad_root $root [expr { $target - $mean }]]
    }

    # SRAM clock pins, or the buffer that already drives one alone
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
        incr srams [brx_pad_root [list [brx_padding_point $iterm]] [expr { $target - 0.3 - $arrival }]]
      }
    }
    # The toggle flop, by the latest half-rate flop in the functional mode
    if { $::brx_parasitics_stale } {
      brx_estimate
    }
    set toggle [brx_toggle_flop]
    set half_latest 0.0
    foreach pin [all_registers -clock clk_half -edge_triggered -clock_pins] {
      set arrival [brx_pin_arrival $pin]
      if { $arrival != "" } {
        set half_latest [expr { max($half_latest, $arrival) }]
      }
    }
    set others 0
    set toggle_clock [$toggle findITerm CLK]
    if { $toggle_mux != "" } {
      set toggle_clock [$toggle_mux findITerm A0]
    }
    if { $half_latest > 0 } {
      incr others [brx_pad_root [list [brx_padding_point $toggle_clock]] [expr { $target - $half_latest }]]
    }

    # Half-rate clusters, by the latest half-rate flop. Those nearest the multiplexer's
    # buffer came 0.4 ns before the farthest (run 12 netlist).
    if { $half_latest > 0 } {
      foreach buffer [brx_find_cell clkbuf_half_branch_*] {
        set arrivals {}
        foreach iterm [brx_clock_pins_below [[$buffer findITerm X] getNet] 0] {
          if { [[[$iterm getInst] getMaster] isSequential] } {
            set arrival [brx_arrival [brx_iterm_name $iterm]]
            if { $arrival != "" } {
              lappend arrivals $arrival
            }
          }
        }
        if { [llength $arrivals] > 0 } {
          incr others [brx_pad_root [list [brx_padding_point [$buffer findITerm A]]] [expr { $half_latest - [brx_mean $arrivals] }]]
        }
      }
    }

    # Clock multiplexers' core clock inputs, which serve the shift mode alone: the flops
    # below each are brought to the target on the mean, with the latest no later than
    # the ceiling.
    set muxes {}
    foreach {pattern clock} {*u_clkrst/u_half_clk_mux/u_mux clk_half *u_clkrst/u_smp_clk_mux/u_mux smp_clk
                             *u_clkrst/u_spi_clk_mux/u_mux spi_sck} {
      lappend muxes [lindex [brx_find_cell $pattern] 0] $clock
    }
    dict for {name clock} $::brx_falling_clocks {
      lappend muxes [$block findInst $name] $clock
    }
    if { $toggle_mux != "" } {
      lappend muxes $toggle_mux clk_core
    }
    foreach {mux clock} $muxes {
      set arrivals [brx_mux_shift_arrivals $mux $clock]
      if { [llength $arrivals] == 0 } {
        continue
      }
      set delay [expr { min($target - [brx_mean $arrivals],
                            $::brx_clock_ceiling - [tcl::mathfunc::max {*}$arrivals]) }]
      incr others [brx_pad_root [list [brx_padding_point [$mux findITerm A1]]] $delay]
    }

    set means {}
    foreach leaf $leaves {
      lappend means [lindex $leaf 1]
    }
    set means [lsort -real $means]
    utl::report [format "Latency padding round %d: leaf means %.3f to %.3f ns for %.3f; %d gates moved up, %d gates, %d leaf nets, %d SRAM pins and %d divider or multiplexer inputs padded" \
      $round [lindex $means 0] [lindex $means end] $target $moved $gates $nets $srams $others]
    # Legalization moves the new cells off their roots, which made some branches up to
    # 0.17 ns later, so the rounds go on after it until nothing changes.
    if { $moved + $gates + $nets + $srams + $others == 0 } {
      if { $legalized == 2 } {
        break
      }
      detailed_placement
      incr legalized
    }
  }
  if { $round > 12 } {
    utl::warn FLW 974 "Latency padding stopped at its cap of 12 rounds with the last round's changes untimed."
  }
  # A net that an express line left without loads goes with its driver.
  foreach net [brx_by_name $::brx_emptied_express] {
    if { [llength [$net getITerms]] == 1 && [[lindex [$net getITerms] 0] isOutputSignal]
         && [regexp {_buf_|dlygate} [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]] } {
      set driver [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
      odb::dbInst_destroy $driver
      set ::brx_parasitics_stale 1
    }
  }
  utl::report "Latency padding: $::brx_pad_count cells"
}

# CLOCK STRAGGLERS
# A flop that legalization or repair moves away from its leaf buffer is left at the end
# of a long branch: in run 09 one flop 290 um from its buf_16 under g_slot[12] had a
# clock slew of 297 ps at the typical corner, against sign-off's 150 ps. Each clock pin
# whose slew at the slow corner passes 0.22 ns (about 150 ps at the typical corner) gets
# a buf_4 of its own beside it.
proc brx_clock_stragglers { } {
  if { $::brx_parasitics_stale } {
    brx_estimate
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set far {}
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] > 0.22 } {
      lappend far [sta::sta_to_db_pin $pin]
    }
  }
  set index 0
  foreach iterm $far {
    set inst [$iterm getInst]
    if { [$iterm getNet] == "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin [brx_iterm_name $iterm]] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + 4 }]] \
      -buffer_name clkbuf_straggler_$index -net_name clknet_straggler_$index
    incr index
  }
  utl::report "Buffered $index clock pins with a slow clock slew."
}
