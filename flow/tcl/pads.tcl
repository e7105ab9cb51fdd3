source $::env(BRX_FLOW_TCL)/setup.tcl

# SUPPLY NETS OF THE RING
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# PAD ROWS
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# SIGNAL AND SUPPLY PADS
# Each side's pads are spread evenly in the order of the settings, so every pad has a
# filler on both sides and no supply pad abuts its neighbour.
foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
  set names {}
  foreach pad [dict get $::brx_pads $side] {
    set inst [brx_find_cell "u_pad_$pad"]
    if { [llength $inst] != 1 } {
      utl::error FLW 911 "Pad u_pad_$pad is not in the netlist."
    }
    lappend names [$inst getName]
  }
  place_pads -row $row {*}$names
}

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* \
  -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]
remove_io_rows
