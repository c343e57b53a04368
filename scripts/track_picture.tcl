foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# PICTURE
# One 15.12 um step of the placement grid (nine reserved periods) beside the first VDD strap, with
# the Metal5 and TopMetal1 shapes and their routing tracks. A ruler marks each reserved track, which
# has no routing track of the design.
set strap ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && ($strap eq "" || [$box xMin] < [lindex $strap 0])} {
      set strap [list [$box xMin] [$box xMax]]
    }
  }
}
set step [ord::microns_to_dbu 15.12]
set bottom [expr {[$die yMin] + 10 * $step}]
set left [expr {[lindex $strap 0] - [ord::microns_to_dbu 6]}]
set right [expr {$left + $step}]
set area [list [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $right] [ord::dbu_to_microns [expr {$bottom + $step}]]]

set pitch [ord::microns_to_dbu 1.68]
for {set y $bottom} {$y <= $bottom + $step} {incr y $pitch} {
  gui::add_ruler [ord::dbu_to_microns $left] [ord::dbu_to_microns $y] [ord::dbu_to_microns $right] [ord::dbu_to_microns $y] ""
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Tracks/Pref" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Rulers" visible true
save_image -area $area -width 600 $::env(PICTURE_PNG)
