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

# HOLD ON THE ROUTED DESIGN
# Where the configuration sets ROUTED_HOLD_MARGIN, hold is repaired on the extracted parasitics of the
# routed design before the clock checks below, because the placement estimate that the tree step
# repairs on reads some paths of the top up to 0.03 ns better than extraction does.
# The repair legalizes its buffers, so the padding of the placement steps is set again first: this session
# starts from the global route's database, which does not keep it.
if {[info exists ::env(ROUTED_HOLD_MARGIN)]} {
  source [file join [file dirname [info script]] padding.tcl]
  source $::env(ROUTED_REPAIR_TCL)
  repair_routed_hold $::env(ROUTED_HOLD_MARGIN) $drc_report
}

# CHANGED CELLS
# Each cell's place, orientation and master, for finding what a repair below added, moved or resized.
proc placed_cells {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

# The rows are legalized and filled again, and the nets of every cell that differs from before are routed
# anew. Gives the number of nets routed again.
proc route_changed_cells {before drc_report padding_tcl} {
  source $padding_tcl
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  set block [ord::get_db_block]
  set names [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    set place [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set names [$net getName] 1 }
    }
  }
  if {[dict size $names]} {
    global_route -start_incremental
    foreach name [dict keys $names] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
  }
  return [dict size $names]
}

# SCAN-DATA HOLD
# Sign-off's fast corner, at minimum RC, read one scan-data path of the top 0.05 ns worse than the
# layout's extraction here (+0.032 ns here, -0.017 ns flat), and the repair above undid both its rounds in
# every top run because the worst hold did not move. Where ROUTED_SCAN_HOLD is set, each scan-data pin
# whose hold slack is below it on the layout's extraction gets a delay cell in front of it.
if {[info exists ::env(ROUTED_SCAN_HOLD)]} {
  source $::env(ROUTED_REPAIR_TCL)
  routed_timing_parasitics
  set scan_pins {}
  foreach pin [get_pins -hierarchical *SCD] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $::env(ROUTED_SCAN_HOLD)} { lappend scan_pins $pin }
  }
  if {[llength $scan_pins]} {
    set before [placed_cells]
    remove_fillers
    set index 0
    foreach pin $scan_pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name scan_hold_$index \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
      incr index
    }
    set count [route_changed_cells $before $drc_report [file join [file dirname [info script]] padding.tcl]]
    utl::info FLW 50 "[llength $scan_pins] scan-data pins below $::env(ROUTED_SCAN_HOLD) ns of hold got a delay cell,\
      such as [get_full_name [lindex $scan_pins 0]]; $count nets routed again."
  }
}

# CAPACITANCE ON THE ROUTED DESIGN
# Sign-off's slow corner takes 1.12 times the extracted capacitance, so a net just within its pin's limit
# here can break it there (a configuration net across the four bands read 313 fF against 300). Where
# ROUTED_CAP_MARGIN is set, repair keeps every net that share, in percent, below its limit on the layout's
# extraction.
if {[info exists ::env(ROUTED_CAP_MARGIN)]} {
  source $::env(ROUTED_REPAIR_TCL)
  routed_timing_parasitics
  set before [placed_cells]
  remove_fillers
  repair_design -cap_margin $::env(ROUTED_CAP_MARGIN)
  set count [route_changed_cells $before $drc_report [file join [file dirname [info script]] padding.tcl]]
  utl::info FLW 51 "Capacitance kept $::env(ROUTED_CAP_MARGIN)% below each limit on the routed design: $count nets routed again."
}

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
# CELL NUDGES
# Where rerouting leaves a piece, the clock cell whose pin it reaches sits under crowded clock
# layers or a strap. That cell is moved a few sites along its row, the rows are legalized and
# filled again, and the nets of every cell that moved are routed anew. Each round moves only the
# cells under a piece that is left, each to its next offset from its first place; CLOCK_ACCESS_NUDGES
# sets the most rounds (none unless it is set).
proc nearest_cell {name box} {
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set best ""
  set best_distance 0
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set pin [$iterm getBBox]
    set distance [expr {hypot(($x - ([$pin xMin] + [$pin xMax]) / 2.0), ($y - ([$pin yMin] + [$pin yMax]) / 2.0))}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$iterm getInst]
      set best_distance $distance
    }
  }
  return $best
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set nudges [expr {[info exists ::env(CLOCK_ACCESS_NUDGES)] ? $::env(CLOCK_ACCESS_NUDGES) : 0}]
set padding_tcl [file join [file dirname [info script]] padding.tcl]
if {[llength $faults] && $nudges > 0} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set offsets {2 -2 4 -4 6 -6 8 -8}
  set starts [dict create]
  set tries [dict create]
  for {set round 1} {[llength $faults] && $round <= $nudges} {incr round} {
    # Only the cells under a piece that is left move on to their next offset; the others stay.
    set cells {}
    foreach fault $faults {
      set cell [nearest_cell {*}$fault]
      if {$cell eq ""} continue
      set name [$cell getName]
      if {![dict exists $starts $name]} {
        dict set starts $name [$cell getLocation]
        dict set tries $name 0
      }
      if {[dict get $tries $name] < [llength $offsets]} {
        lappend cells $cell
      }
    }
    set cells [lsort -unique $cells]
    if {![llength $cells]} break
    set before [cell_places]
    remove_fillers
    foreach cell $cells {
      set name [$cell getName]
      lassign [dict get $starts $name] x y
      set offset [lindex $offsets [dict get $tries $name]]
      dict incr tries $name
      $cell setPlacementStatus PLACED
      $cell setLocation [expr {$x + $offset * $site_width}] $y
    }
    source $padding_tcl
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    set after [cell_places]
    set names {}
    dict for {name place} $after {
      if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set names [$net getName] 1 }
      }
    }
    utl::info FLW 45 "Clock pin access, nudge round $round: [llength $cells] clock cells moved, such as\
      [[lindex $cells 0] getName], [dict size $names] nets routed again."
    global_route -start_incremental
    foreach name [dict keys $names] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    set faults [clock_access_faults]
  }
  check_placement -verbose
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
