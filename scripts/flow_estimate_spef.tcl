# Writes placement-estimated parasitics of a database for the clock tree report before
# routing, under the names of the three corners. The estimate uses the platform's layer
# resistance and capacitance, which do not change with the corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
               RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
               RM_IHPSG13_1P_2048x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(ESTIMATE_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set folder $::env(ESTIMATE_SPEF_DIR)
file mkdir $folder
estimate_parasitics -placement -spef_file $folder/slow_1p08V_125C.spef
foreach corner {typ_1p20V_25C fast_1p32V_m40C} {
  file copy -force $folder/slow_1p08V_125C.spef $folder/$corner.spef
}
