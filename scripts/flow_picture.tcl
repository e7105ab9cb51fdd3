# Saves a picture of a layout: macros, cells, pads and signal layers, PICTURE_RES um a pixel.
read_db $::env(PICTURE_ODB)
foreach name {"Instances/StdCells" "Instances/Macro" "Instances/Pads/*"} {
  catch {gui::set_display_controls $name visible true}
}
foreach name {"Layers/TopMetal1" "Layers/TopMetal2" "Nets/Power" "Nets/Ground"} {
  catch {gui::set_display_controls $name visible false}
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]] \
  -resolution $::env(PICTURE_RES) $::env(PICTURE_PNG)
exit
