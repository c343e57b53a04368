source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] ../common/grid.tcl]

# REPORTS
report_stage 6_final

# RESERVED METAL5 TRACKS
set conflicts [grid::reserved_conflicts]
foreach conflict [lrange $conflicts 0 9] {
  lassign $conflict x0 y0 x1 y1 owner
  utl::warn FLW 31 [format "%s on Metal5 at (%.2f %.2f) crowds a reserved track" $owner [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]]
}
if {[llength $conflicts]} {
  error "[llength $conflicts] Metal5 shapes crowd reserved tracks"
}
utl::info FLW 30 "[llength [grid::metal5_shapes]] Metal5 shapes checked, none crowds a reserved track."

# CLOCK LAYERS
# Wire length by layer on clock nets that reach no register or SRAM clock pin. Pieces on the lower
# layers within 10 um of one of the net's pins are the way down to it, and are counted apart.
set sinks {}
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells [macro_names]] -filter "is_clock == true"]] {
  dict set sinks [get_full_name [get_nets -of_objects $pin]] 1
}
set reach [grid::dbu 10]
set lengths {}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $sinks [$net getName]]} continue
  incr trunks
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pins [lmap iterm [$net getITerms] { $iterm getBBox }]
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    set length [expr {max([$shape getDX], [$shape getDY]) / 1000.0}]
    set kind run
    if {$layer ni {Metal4 Metal5}} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach box $pins {
        set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
        if {hypot($dx, $dy) <= $reach} { set kind access }
      }
    }
    dict set lengths $layer $kind [expr {[dict exists $lengths $layer $kind] ? [dict get $lengths $layer $kind] + $length : $length}]
  }
}
set report [open $::env(REPORTS_DIR)/6_clock_layers.rpt w]
puts $report "clock nets above the leaves: $trunks"
foreach layer [lsort [dict keys $lengths]] {
  set run [expr {[dict exists $lengths $layer run] ? [dict get $lengths $layer run] : 0.0}]
  set access [expr {[dict exists $lengths $layer access] ? [dict get $lengths $layer access] : 0.0}]
  puts $report [format "%-10s %10.1f um routed, %8.1f um within 10 um of a pin" $layer $run $access]
}
close $report
