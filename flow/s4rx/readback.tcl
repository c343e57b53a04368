source [file join [file dirname [info script]] ../common/grid.tcl]

# LIBRARY
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set master [$db findMaster s4rx]
if {$master eq "NULL"} {
  error "the abstract has no macro s4rx"
}
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# CHIP
# A die with a 50.4 um margin round the block, on the technology's own track grid from the die origin.
# The margin is 30 reserved pitches, so the block's reserved tracks fall on every fourth Metal5 track
# of the chip, and a multiple of the 0.48 um site, so its vertical pins stay on the chip's tracks.
set margin [grid::dbu 50.4]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set pin_depth [grid::dbu 0.72]

set pins {}
set nets {}
set sides {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $shapes] != 1} {
    error "$name has [llength $shapes] shapes, one was expected"
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  if {$y0 == 0} {
    set side south
    set box [list [expr {$x0 + $margin}] 0 [expr {$x1 + $margin}] $pin_depth]
  } elseif {$y1 == $height} {
    set side north
    set box [list [expr {$x0 + $margin}] [expr {$die_height - $pin_depth}] [expr {$x1 + $margin}] $die_height]
  } elseif {$x1 == $width} {
    set side east
    set box [list [expr {$die_width - $pin_depth}] [expr {$y0 + $margin}] $die_width [expr {$y1 + $margin}]]
  } elseif {$x0 == 0} {
    set side west
    set box [list 0 [expr {$y0 + $margin}] $pin_depth [expr {$y1 + $margin}]]
  } else {
    error "$name lies inside the outline"
  }
  dict incr sides $side
  set direction [string toupper [$mterm getIoType]]
  lappend pins [list $name $name $direction $layer $box]
  lappend nets [list $name [list [list PIN $name] [list u_block $name]]]
}

# CROSS-BLOCK BUSES
# Three wires run from the west to the east edge of the die on reserved tracks, in the band, over a
# partition and in the north strip. A fourth starts halfway between two reserved tracks and has to
# move onto a free one to cross.
set buses {bus_band 50 bus_partition 500 bus_north 1050 bus_between 500.5}
set pitch [grid::dbu $grid::reserved_pitch]
foreach {name step} $buses {
  set y [expr {$margin + round($step * $pitch)}]
  set half [grid::dbu 0.1]
  lappend pins [list ${name}_west $name INPUT Metal5 [list 0 [expr {$y - $half}] $pin_depth [expr {$y + $half}]]]
  lappend pins [list ${name}_east $name OUTPUT Metal5 [list [expr {$die_width - $pin_depth}] [expr {$y - $half}] $die_width [expr {$y + $half}]]]
  lappend nets [list $name [list [list PIN ${name}_west] [list PIN ${name}_east]]]
}

set def $::env(READBACK_DIR)/chip.def
set output [open $def w]
puts $output "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN chip ;"
puts $output "UNITS DISTANCE MICRONS $units ;"
puts $output "DIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer_pitch [$layer getPitch]
  set offset [$layer getOffset]
  set name [$layer getName]
  puts $output "TRACKS X $offset DO [expr {($die_width - $offset) / $layer_pitch + 1}] STEP $layer_pitch LAYER $name ;"
  puts $output "TRACKS Y $offset DO [expr {($die_height - $offset) / $layer_pitch + 1}] STEP $layer_pitch LAYER $name ;"
}
puts $output "COMPONENTS 1 ;\n    - u_block s4rx + FIXED ( $margin $margin ) N ;\nEND COMPONENTS"
puts $output "PINS [llength $pins] ;"
foreach pin $pins {
  lassign $pin name net direction layer box
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  puts $output "    - $name + NET $net + DIRECTION $direction + USE SIGNAL"
  puts $output "      + LAYER $layer ( [expr {$x0 - $x}] [expr {$y0 - $y}] ) ( [expr {$x1 - $x}] [expr {$y1 - $y}] )"
  puts $output "      + FIXED ( $x $y ) N ;"
}
puts $output "END PINS"
puts $output "NETS [llength $nets] ;"
foreach net $nets {
  lassign $net name connections
  puts $output "    - $name [join [lmap connection $connections { format "( %s %s )" {*}$connection }]] ;"
}
puts $output "END NETS\nEND DESIGN"
close $output
read_def $def
set block [ord::get_db_block]

# WHAT THE ROUTER SEES
set report [open $::env(READBACK_DIR)/readback.rpt w]
puts $report "block s4rx at ([expr {$margin / double($units)}] [expr {$margin / double($units)}]) um, R0, in a die of [expr {$die_width / double($units)}] x [expr {$die_height / double($units)}] um"
puts $report "signal pins by side: $sides"

set obstructions {}
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
puts $report "obstructions by layer: $obstructions"
foreach name {VDD VSS} {
  set mterm [$master findMTerm $name]
  set count 0
  set full 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr count
      if {[$box yMin] == 0 && [$box yMax] == $height && [[$box getTechLayer] getName] eq "TopMetal1"} { incr full }
    }
  }
  puts $report "$name: $count shapes, $full of them TopMetal1 straps over the full height"
}

# Metal5 tracks of the chip over the block: a track is open when no obstruction of the block comes
# within a minimum wire and its spacing of the centre line.
set metal5 [$tech findLayer Metal5]
set reach [expr {[grid::dbu $grid::reserved_width] / 2 + [$metal5 getSpacing]}]
set blocked {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "Metal5"} { lappend blocked [list [$box yMin] [$box yMax]] }
}
set open {}
set track_pitch [$metal5 getPitch]
for {set y [expr {$margin + ($track_pitch - $margin % $track_pitch) % $track_pitch}]} {$y <= $margin + $height} {incr y $track_pitch} {
  set local [expr {$y - $margin}]
  set free 1
  foreach span $blocked {
    lassign $span bottom top
    if {$local + $reach > $bottom && $local - $reach < $top} {
      set free 0
      break
    }
  }
  if {$free} { lappend open $y }
}
set off_grid [llength [lmap y $open { if {($y - $margin) % $pitch == 0} continue; set y }]]
set expected [expr {$height / $pitch + 1}]
set every_fourth [llength [lmap y $open { if {$y % (4 * $track_pitch) != 0} continue; set y }]]
puts $report "open Metal5 chip tracks over the block: [llength $open], $off_grid of them off the reserved grid, $every_fourth on every fourth chip track from the die origin"

# Pins off the chip's tracks need an access path of their own.
set off_track 0
foreach pin [lrange $pins 0 end-[llength $buses]] {
  lassign $pin name net direction layer box
  lassign $box x0 y0 x1 y1
  set routing [$tech findLayer $layer]
  if {[$routing getDirection] eq "VERTICAL"} {
    set centre [expr {($x0 + $x1) / 2}]
  } else {
    set centre [expr {($y0 + $y1) / 2}]
  }
  if {($centre - [$routing getOffset]) % [$routing getPitch] != 0} { incr off_track }
}
puts $report "signal pins whose centre line is off the chip's track of their layer: $off_track"
close $report

# PIN ACCESS AND ROUTING
# The router reads the abstract as the chip would: pin access first, then a route of every pin to the
# die edge and of the buses across the block, on Metal2 to Metal5.
pin_access
set without_access {}
foreach iterm [[$block findInst u_block] getITerms] {
  if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  if {![llength [$iterm getPrefAccessPoints]]} { lappend without_access [[$iterm getMTerm] getName] }
}
set_routing_layers -signal Metal2-Metal5
global_route -guide_file $::env(READBACK_DIR)/chip.guide
detailed_route -output_drc $::env(READBACK_DIR)/chip_drc.rpt -verbose 0
write_def $::env(READBACK_DIR)/chip_routed.def

# RESULTS
set report [open $::env(READBACK_DIR)/readback.rpt a]
set failures {}
puts $report "block pins without an access point: [llength $without_access] [lrange $without_access 0 9]"
if {[llength $without_access]} { lappend failures "[llength $without_access] pins without access" }
set unrouted {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts $report "nets: [llength [$block getNets]], without wire: [llength $unrouted] [lrange $unrouted 0 9]"
if {[llength $unrouted]} { lappend failures "[llength $unrouted] nets without wire" }
set violations 0
if {[file exists $::env(READBACK_DIR)/chip_drc.rpt]} {
  set file [open $::env(READBACK_DIR)/chip_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts $report "router violations: $violations"
if {$violations} { lappend failures "$violations router violations" }

foreach {name step} $buses {
  set y [expr {$margin + round($step * $pitch)}]
  set net [$block findNet $name]
  set across "none"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} continue
      set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$centre > $margin && $centre < $margin + $height && [$shape xMin] <= $margin && [$shape xMax] >= $margin + $width} {
        set on [expr {($centre - $margin) % $pitch == 0 ? "a reserved track" : "no reserved track"}]
        set across [format "Metal5 at y = %.2f um, on %s" [expr {$centre / double($units)}] $on]
      }
    }
  }
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($units)}]
  puts $report [format "%-14s from y = %8.2f um, wire %.1f um, across the block: %s" $name [expr {$y / double($units)}] $length $across]
  if {![string match "*on a reserved track" $across]} { lappend failures "$name does not cross on a reserved track" }
}
if {[llength $open] != $expected || $off_grid} { lappend failures "the open Metal5 tracks are not the reserved ones" }
if {[llength $failures]} {
  puts $report "FAIL: [join $failures {, }]"
} else {
  puts $report "pass"
}
close $report
if {[llength $failures]} { exit 1 }
