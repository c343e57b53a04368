source [file join [file dirname [info script]] ../common/grid.tcl]

# DESIGN
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_db $::env(VIEW_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set units [$tech getDbUnitsPerMicron]
set die_right [expr {[$die xMax] / double($units)}]
set die_top [expr {[$die yMax] / double($units)}]

# SUPPLY STRAPS
# The straps run the full height on TopMetal1, over the partitions too, but the design's supply pins
# cover only the band and the north strip. The abstract gives each pin the whole strap, so that the
# chip can drop TopVia2 wherever its TopMetal2 crosses one.
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} { lappend boxes $box }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} { lappend boxes $box }
      }
    }
  }
  set columns {}
  foreach box $boxes {
    set key [list [$box xMin] [$box xMax]]
    if {[dict exists $columns $key]} {
      lassign [dict get $columns $key] bottom top
      dict set columns $key [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}]]
    } else {
      dict set columns $key [list [$box yMin] [$box yMax]]
    }
  }
  dict for {key span} $columns {
    lassign $key left right
    lassign $span bottom top
    if {$bottom != [$die yMin] || $top != [$die yMax]} {
      error "the $name strap at x = [expr {$left / double($units)}] um does not run the full height"
    }
    lappend straps [list $left $right $name]
  }
}
set straps [lsort -integer -index 0 $straps]

# OBSTRUCTIONS
# Metal1 to Metal4 are blocked over the whole outline. Metal5 is open along every reserved track,
# 0.34 um each side of its centre, which is half a 0.20 um wire and the 0.24 um that a long run
# beside a wide shape needs, so that a router that reads the obstruction as one wide shape still
# takes a minimum wire on the track. TopMetal1 is blocked between the straps, a spacing away from them.
set keep [expr {$grid::reserved_width / 2 + 0.24}]
set metal5 {}
set bottom 0.0
foreach track [grid::reserved_tracks] {
  set centre [expr {$track / double($units)}]
  if {$centre - $keep > $bottom} {
    lappend metal5 [list 0.0 $bottom $die_right [expr {$centre - $keep}]]
  }
  set bottom [expr {max($bottom, $centre + $keep)}]
}
if {$bottom < $die_top} {
  lappend metal5 [list 0.0 $bottom $die_right $die_top]
}

set spacing [[$tech findLayer TopMetal1] getSpacing]
set topmetal1 {}
set left [$die xMin]
foreach strap $straps {
  lassign $strap strap_left strap_right
  if {$strap_left - $spacing > $left} {
    lappend topmetal1 [list [expr {$left / double($units)}] 0.0 [expr {($strap_left - $spacing) / double($units)}] $die_top]
  }
  set left [expr {$strap_right + $spacing}]
}
if {$left < [$die xMax]} {
  lappend topmetal1 [list [expr {$left / double($units)}] 0.0 $die_right $die_top]
}

# ABSTRACT
set lef $::env(VIEW_DIR)/s4rx.lef
write_abstract_lef -bloat_occupied_layers $lef.raw

proc rect_line {rect} {
  format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect
}

set input [open $lef.raw]
set output [open $lef w]
set pin ""
set in_obs 0
foreach line [split [string trimright [read $input] \n] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    puts $output $line
    continue
  }
  if {$pin in {VDD VSS} && [regexp {^\s*PORT\s*$} $line]} {
    puts $output $line
    puts $output "      LAYER TopMetal1 ;"
    foreach strap $straps {
      lassign $strap strap_left strap_right name
      if {$name ne $pin} continue
      puts $output [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {$strap_left / double($units)}] 0.0 \
        [expr {$strap_right / double($units)}] $die_top]
    }
    continue
  }
  if {$pin in {VDD VSS} && [regexp {^\s*(LAYER|RECT)\s} $line]} continue
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    puts $output $line
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
      puts $output "    LAYER $layer ;"
      puts $output [rect_line [list 0.0 0.0 $die_right $die_top]]
    }
    puts $output "    LAYER Metal5 ;"
    foreach rect $metal5 { puts $output [rect_line $rect] }
    puts $output "    LAYER TopMetal1 ;"
    foreach rect $topmetal1 { puts $output [rect_line $rect] }
    continue
  }
  if {$in_obs} {
    if {[regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      puts $output $line
    } elseif {[regexp {LAYER\s+(\S+)} $line -> layer] && $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
      error "the abstract obstructs $layer, which the block must leave to the chip"
    }
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $lef.raw
utl::info FLW 40 "Wrote $lef: [llength $straps] supply straps, [llength $metal5] Metal5 obstructions between reserved tracks."
