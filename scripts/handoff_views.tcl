set folder $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_ODB)

# ABSTRACT
write_abstract_lef $folder/brx_chip.lef

# PHYSICAL-ONLY MASTERS
# Fillers, decaps, antenna diodes, taps, I/O fillers, corners and bond pads carry no
# logic. They are found by their LEF class in every library of the database, so that
# cells added late in the flow are caught too.
set physical_classes {COVER COVER_BUMP PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach class $physical_classes {
      if {[string match $class [$master getType]]} {
        lappend physical_masters [$master getName]
        break
      }
    }
  }
}
puts "handoff: [llength $physical_masters] physical-only masters left out of brx_chip.v"

# NETLISTS
write_verilog -remove_cells $physical_masters $folder/brx_chip.v
write_verilog -include_pwr_gnd $folder/brx_chip_phys.v
