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

# TOPMETAL2
set block [ord::get_db_block]
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[llength [grid::box_rects $box TopMetal2]]} { incr top_shapes }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    set via [expr {[$shape isVia] ? [$shape getTechVia] : "NULL"}]
    if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal2"} { incr top_shapes }
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
    }
  }
}
if {$top_shapes} {
  error "$top_shapes shapes lie on TopMetal2"
}
utl::info FLW 32 "No shape lies on TopMetal2."

# CLOCK LAYERS
# Wire by layer on the clock nets above the leaves: those that drive clock buffers or clock gates. The nets
# into clock gates are counted apart, because the router treats a gate's clock pin as a register's and gives
# them the signal layers. Lower-layer pieces within 10 um of one of the net's pins lead down to it.
set reach [grid::dbu 10]
set lengths {}
set counts {trunk 0 gate 0}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set kind ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set kind gate
      break
    }
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} { set kind trunk }
  }
  if {$kind eq ""} continue
  dict incr counts $kind
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pins [lmap iterm [$net getITerms] { $iterm getBBox }]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { lappend pins [$bpin getBBox] }
  }
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    set length [expr {max([$shape getDX], [$shape getDY]) / 1000.0}]
    set part run
    if {$layer ni {Metal4 Metal5}} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach box $pins {
        set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
        if {hypot($dx, $dy) <= $reach} { set part access }
      }
    }
    dict set lengths $kind $layer $part [expr {[dict exists $lengths $kind $layer $part] ? [dict get $lengths $kind $layer $part] + $length : $length}]
  }
}
set report [open $::env(REPORTS_DIR)/6_clock_layers.rpt w]
foreach kind {trunk gate} title {"nets between clock buffers" "nets into clock gates"} {
  puts $report "$title: [dict get $counts $kind]"
  if {![dict exists $lengths $kind]} continue
  foreach layer [lsort [dict keys [dict get $lengths $kind]]] {
    set run 0.0
    set access 0.0
    catch { set run [dict get $lengths $kind $layer run] }
    catch { set access [dict get $lengths $kind $layer access] }
    puts $report [format "  %-10s %10.1f um routed, %8.1f um within 10 um of a pin" $layer $run $access]
  }
}
close $report
