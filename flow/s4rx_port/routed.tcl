source [file join [file dirname [info script]] clock_nets.tcl]

# CLOCK PIN ACCESS
# Where the clock layers are crowded over a pin, mostly among the root clock gates, the router can
# reach the pin along Metal2 or Metal3 from a clock via further away than the rule allows. Such a
# net is routed again together with every net that has wire near the offending piece, so that the
# router can share out the tracks over the pin anew.
proc clock_access_faults {} {
  set faults {}
  foreach piece [clock_wire_below [clock_nets_above_leaves] $::env(CLOCK_ROUTING_LAYERS) $::env(CLOCK_PIN_ACCESS)] {
    lassign $piece name layer length access box
    if {!$access} { lappend faults [list $name $box] }
  }
  return $faults
}

# Names of the nets with routed wire that overlaps one of the boxes.
proc nets_across {boxes} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          dict set names [$net getName] 1
          break
        }
      }
      if {[dict exists $names [$net getName]]} break
    }
  }
  return [dict keys $names]
}

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set margin [expr {round($::env(CLOCK_PIN_ACCESS) * 1000)}]
set faults [clock_access_faults]
for {set round 1} {[llength $faults] && $round <= 3} {incr round} {
  set windows {}
  set clock_names {}
  foreach fault $faults {
    lassign $fault name box
    lassign $box x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    dict set clock_names $name 1
  }
  set names [lsort -unique [concat [dict keys $clock_names] [nets_across $windows]]]
  utl::info FLW 40 "Clock pin access, round $round: [dict size $clock_names] clock nets, such as\
    [lindex [dict keys $clock_names] 0], routed again with [expr {[llength $names] - [dict size $clock_names]}] nets beside them."

  global_route -start_incremental
  foreach name $names {
    odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  set faults [clock_access_faults]
}
if {[llength $faults]} {
  foreach fault $faults {
    lassign $fault name box
    utl::warn FLW 43 [format "Clock wire of %s below %s at (%.2f %.2f) - (%.2f %.2f) um" $name \
      $::env(CLOCK_ROUTING_LAYERS) {*}[lmap value $box { expr {$value / 1000.0} }]]
  }
  set message "[llength $faults] pieces of clock wire above the leaves lie below $::env(CLOCK_ROUTING_LAYERS)\
    away from their pins, such as on [lindex $faults 0 0]"
  if {$::env(CLOCK_ACCESS_STOP)} {
    write_db $::env(RESULTS_DIR)/5_2_route.failed.odb
    error $message
  }
  utl::warn FLW 44 "$message; the rule check reports them"
}
if {[file size $drc_report] > 0} {
  error "routing left violations, see $drc_report"
}
