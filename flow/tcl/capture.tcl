# CAPTURE FLOPS
# The sample port's capture flops are those whose data input is fed from a sample pad.
# They are found by query from the pads, through any buffers on the way.
proc brx_capture_flops { } {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match u_pad_smp_data_* $name] && $name != "u_pad_smp_valid" } {
      continue
    }
    set nets [list [[$inst findITerm p2c] getNet]]
    while { [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { [string match *_buf_* [[$load getMaster] getName]] && $pin == "A" } {
          lappend nets [[$load findITerm X] getNet]
        } elseif { $pin == "D" && [[$load getMaster] isSequential] } {
          lappend flops $load
        }
      }
    }
  }
  return [brx_by_name $flops]
}

# The smp_clk multiplexer, found from the pad through its functional input.
proc brx_sample_clock_mux { } {
  set pad [[ord::get_db_block] findInst u_pad_smp_clk]
  foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
    if { [string match *_mux2_* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 941 "The smp_clk pad drives no clock multiplexer."
}
