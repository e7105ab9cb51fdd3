set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_LIB)

# LIBERTY OF ONE CORNER
# Only this corner's views are loaded. With several corners in one session, a divided
# or forwarded clock gets the slow corner's latency at the fast corner too, and the
# fast model would carry slow clock-to-output arcs.
set io_corner [dict get {
  slow_1p08V_125C slow_1p08V_3p0V_125C
  typ_1p20V_25C typ_1p2V_3p3V_25C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C
} $corner]
set sram_corner [string map {m40C m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
               RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
               RM_IHPSG13_1P_2048x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

read_db $::env(HANDOFF_ODB)

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model adds the driving cell's delay into every arc from an input, and
# the integrating level drives the pins with its own cells. The set_driving_cell
# commands are therefore left out of a copy of the SDC, which stays in the work folder.
set sdc_file [open $::env(HANDOFF_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set kept {}
set removed 0
set command {}
foreach line [split [string trimright $sdc_text \n] \n] {
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr removed
  } else {
    append kept $command
  }
  set command {}
}
append kept $command
set model_sdc $::env(HANDOFF_MODEL_SDC)
set sdc_file [open $model_sdc w]
puts -nonewline $sdc_file $kept
close $sdc_file
puts "handoff: $removed set_driving_cell command(s) left out of $model_sdc"

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(HANDOFF_SPEF)

# MODEL
write_timing_model -library_name brx_chip_$corner -cell_name brx_chip $output
