source $::env(BRX_FLOW_TCL)/setup.tcl

# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS!$} -ground
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
brx_global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# The ring on the top metals takes the supply from the pad ring's rails, which the four
# core supply pad pairs feed.
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {8.0} -spacings {2.0} \
  -core_offsets {4.5} -connect_to_pads
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {2.2} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {2.2} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# MACRO GRIDS
# The SRAM supply pins are Metal4 strips along the macro's height. VDD! lies within 47 um
# of the pin edge and VDDARRAY! beyond it, so power straps at 8 um and every 46 um after
# reach both in either orientation.
set sram_masters {}
foreach entry $::brx_macros {
  lappend sram_masters [lindex $entry 1]
}
set sram_masters [lsort -unique $sram_masters]

# Macros lying flat have vertical strips: horizontal Metal5 straps cross them and meet
# the core grid's TopMetal1 stripes above.
define_pdn_grid -name {sram_flat} -voltage_domains {CORE} -macro -cells $sram_masters \
  -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid {sram_flat} -layer {Metal5} -width {2.2} -spacing {20.8} -pitch {46.0} \
  -offset {8.0} -starts_with POWER
add_pdn_connect -grid {sram_flat} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram_flat} -layers {Metal5 TopMetal1}

# Upright macros have horizontal strips, parallel to Metal5, so their straps are
# TopMetal1 stacked down to Metal4, meeting the core grid's TopMetal2 stripes above.
define_pdn_grid -name {sram_upright} -voltage_domains {CORE} -macro -cells $sram_masters \
  -orient {R90 R270 MXR90 MYR90} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid {sram_upright} -layer {TopMetal1} -width {2.2} -spacing {20.8} \
  -pitch {46.0} -offset {8.0} -starts_with POWER
# Single cuts on each Metal4 strip: the full via arrays' Metal5 landings closed Metal5,
# the only layer that crosses the SRAMs, along each strap, and global routing overflowed.
add_pdn_connect -grid {sram_upright} -layers {Metal4 TopMetal1} -max_rows 1 -max_columns 1
add_pdn_connect -grid {sram_upright} -layers {TopMetal1 TopMetal2}
