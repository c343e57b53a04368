source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] ../common/grid.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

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
# Wire of the clock nets above the leaves on the layers below the clock layers, split into pin
# access and the rest, which the route step has already refused.
set nets [clock_nets_above_leaves]
set lengths {}
foreach piece [clock_wire_below $nets $::env(CLOCK_ROUTING_LAYERS) $::env(CLOCK_PIN_ACCESS)] {
  lassign $piece name layer length access
  dict set lengths $layer $access [expr {[dict exists $lengths $layer $access] ? [dict get $lengths $layer $access] + $length : $length}]
}
set report [open $::env(REPORTS_DIR)/6_clock_layers.rpt w]
puts $report "clock nets above the leaves: [llength $nets]"
foreach layer [lsort [dict keys $lengths]] {
  set access [expr {[dict exists $lengths $layer 1] ? [dict get $lengths $layer 1] : 0.0}]
  set beyond [expr {[dict exists $lengths $layer 0] ? [dict get $lengths $layer 0] : 0.0}]
  puts $report [format "%-10s %8.1f um within %.1f um of a pin, %8.1f um beyond" $layer $access $::env(CLOCK_PIN_ACCESS) $beyond]
}
close $report
