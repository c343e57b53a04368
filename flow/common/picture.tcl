# LAYOUT PICTURE
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Blockages/*" visible false
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / 1000.0} }]
save_image -area $area -width 1000 $::env(PICTURE_PNG)
