# RESERVED TRACKS AND SUPPLY GRID
# Shared by the partition and the top, so that rows, reserved tracks and TopMetal1 straps line up
# across both levels. Lengths are in microns.
namespace eval grid {
  variable reserved_pitch 1.68          ;# every fourth Metal5 track, counted from the die origin
  variable reserved_width 0.20          ;# a minimum-width wire on a reserved track
  variable row_phase 0.63               ;# row origins sit this far above a reserved track
  variable rail_width 0.44
  variable strap_width 2.2              ;# TopMetal1, also the supply pins
  variable strap_pitch 75.6
  variable strap_offset 24.4            ;# first VDD centre from the core's west edge, VSS half a pitch on
  variable tie_width 0.4                ;# Metal2 beside each TopMetal1 strap
  variable tie_gap 1.0
  variable sram_strap_width 0.9         ;# Metal5 over the SRAMs, centred between reserved tracks
  variable sram_strap_pitch 10.08       ;# six reserved pitches, VDD and VSS three apart
}

# Lowest row origin at or above y on the phase of the reserved grid.
proc grid::row_origin {y} {
  variable reserved_pitch
  variable row_phase
  set steps [expr {ceil(($y - $row_phase) / $reserved_pitch - 1e-9)}]
  expr {round(($row_phase + $steps * $reserved_pitch) * 1000) / 1000.0}
}

proc grid::dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Centre lines of the reserved tracks within the die, in database units.
proc grid::reserved_tracks {} {
  variable reserved_pitch
  set die [[ord::get_db_block] getDieArea]
  set pitch [dbu $reserved_pitch]
  set tracks {}
  for {set y [expr {($pitch - [$die yMin] % $pitch) % $pitch + [$die yMin]}]} {$y <= [$die yMax]} {incr y $pitch} {
    lappend tracks $y
  }
  return $tracks
}

# Routing blockages over the reserved tracks, one wire wide, so that the router keeps its own spacing to them.
proc grid::block_reserved_tracks {} {
  variable reserved_width
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer Metal5]
  set die [$block getDieArea]
  set half [expr {[dbu $reserved_width] / 2}]
  foreach y [reserved_tracks] {
    odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
  }
}

# Metal5 rectangles of the design that a wire on a reserved track would not clear: {x0 y0 x1 y1 owner}.
proc grid::reserved_conflicts {} {
  variable reserved_width
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer Metal5]
  set pitch [dbu $grid::reserved_pitch]
  set half [expr {[dbu $reserved_width] / 2}]
  set found {}
  foreach rect [metal5_shapes] {
    lassign $rect x0 y0 x1 y1 owner
    set width [expr {max(min($x1 - $x0, $y1 - $y0), [dbu $reserved_width])}]
    set space [$layer findV55Spacing $width [expr {$x1 - $x0}]]
    set below [expr {int(floor(double($y0 - $half - $space) / $pitch)) + 1}]
    set above [expr {int(floor(double($y1 + $half + $space - 1) / $pitch))}]
    if {$below <= $above} {
      lappend found $rect
    }
  }
  return $found
}

# Every Metal5 rectangle of supply wires, vias, signal wires and pins, as {x0 y0 x1 y1 owner}.
proc grid::metal5_shapes {} {
  set block [ord::get_db_block]
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach rect [box_rects $box Metal5] {
          lappend shapes [concat $rect [$net getName]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set walker [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lassign [$shape getViaXY] x y
          set rects [via_rects $via $x $y Metal5]
        } elseif {[[$shape getTechLayer] getName] eq "Metal5"} {
          set rects [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        } else {
          set rects {}
        }
        foreach rect $rects {
          lappend shapes [concat $rect [$net getName]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "Metal5"} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
        }
      }
    }
  }
  return $shapes
}

# Rectangles of a special wire box on one layer; a via box gives those of its own layers.
proc grid::box_rects {box layer_name} {
  if {![$box isVia]} {
    if {[[$box getTechLayer] getName] ne $layer_name} { return {} }
    return [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  lassign [$box getViaXY] x y
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  via_rects $via $x $y $layer_name
}

proc grid::via_rects {via x y layer_name} {
  set rects {}
  foreach via_box [$via getBoxes] {
    set layer [$via_box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      lappend rects [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                          [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
    }
  }
  return $rects
}

# Rails whose via pad would crowd a reserved track lose their whole stack, vias and patches, and
# the Metal2 ties carry them. Rails and straps themselves stay.
proc grid::remove_crowded_stacks {} {
  set block [ord::get_db_block]
  set removed 0
  foreach rect [reserved_conflicts] {
    lassign $rect x0 y0 x1 y1 owner
    set net [$block findNet $owner]
    if {$net eq "NULL" || ![$net isSpecial]} {
      error "Metal5 shape of $owner at ([expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]) crowds a reserved track"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {Metal1 TopMetal1}} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  return $removed
}
