set view $::env(HANDOFF_SDC_VIEW)
set name [file tail $view]

proc fail {message} {
  puts "handoff: FAIL: $message"
  exit 1
}

if {![file exists $view] || [file size $view] == 0} {
  fail "$name is missing or empty"
}

# LIBERTY OF THE TYPICAL CORNER
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
               RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
               RM_IHPSG13_1P_2048x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(HANDOFF_ODB)

# CONSTRAINTS
# Every object that the view names must exist in the final database, so any warning
# while it is read fails the check.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $view} message]
set messages [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
foreach warning $warnings {
  puts "handoff: FAIL: $name: $warning"
}
if {$status != 0} {
  fail "$name cannot be read on the database: $message"
}
if {[llength $warnings] > 0} {
  exit 1
}

set channel [open $view]
set text [read $channel]
close $channel
set defined [regexp -all -line {^\s*create_(?:generated_)?clock\s} $text]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
if {[llength $clocks] != $defined} {
  fail "$name defines $defined clocks, the database has [llength $clocks] of them ($clocks)"
}
puts "handoff: $name reads on the database without warnings, clocks $clocks"
