source [file join [file dirname [info script]] grid.tcl]

# ROWS
# The rows are laid again on the phase of the reserved Metal5 grid, because the floorplan
# snaps the core to whole rows from the die origin. They fill the core that was asked for.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [$core yMin]
set core_top [$core yMax]
if {[info exists ::env(CORE_AREA)]} {
  set core_bottom [grid::dbu [lindex $::env(CORE_AREA) 1]]
  set core_top [grid::dbu [lindex $::env(CORE_AREA) 3]]
}
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_x [$core xMin]
set sites [expr {([$core xMax] - $row_x) / $site_width}]
set row_y [grid::dbu [grid::row_origin [expr {$core_bottom / 1000.0}]]]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set count 0
for {set y $row_y} {$y + $row_height <= $core_top} {incr y $row_height} {
  set orient [expr {$count % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$count $site $row_x $y $orient HORIZONTAL $sites $site_width
  incr count
}
$block setCoreArea [odb::new_Rect $row_x $row_y [expr {$row_x + $sites * $site_width}] $y]
utl::info FLW 1 "Laid $count rows from y = [expr {$row_y / 1000.0}] um on the reserved grid."

# TRACKS
# Metal1 to Metal4 follow the rows. Metal5 keeps the die origin and has no track on the
# reserved positions, every fourth one.
set row_phase [expr {fmod($row_y / 1000.0, 0.42)}]
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset $row_phase -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset $row_phase -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset $row_phase -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset $row_phase -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set metal5 [odb::dbTrackGrid_create $block [[ord::get_db_tech] findLayer Metal5]]
set die [$block getDieArea]
set pitch [grid::dbu 0.42]
set reserved [grid::dbu $grid::reserved_pitch]
$metal5 addGridPatternX 0 [expr {[$die xMax] / [grid::dbu 0.48] + 1}] [grid::dbu 0.48]
foreach step {1 2 3} {
  set count [expr {([$die yMax] - $step * $pitch) / $reserved + 1}]
  $metal5 addGridPatternY [expr {$step * $pitch}] $count $reserved
}
