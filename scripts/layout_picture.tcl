foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# VIEW
# At this scale a standard cell is far below a pixel, so the cells are selected and show as a highlight
# beside the blocks, the TopMetal1 straps and the pins.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}} continue
  if {[string match sg13g2_fill* [$master getName]]} continue
  gui::selection_add_inst [$inst getName]
}

set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 800}]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution [expr {[ord::dbu_to_microns [$die dx]] / double($width)}] $::env(LAYOUT_PNG)
exit
