set south_pin_start 700.0
set aspect 1.4
set region_limit 65.0
set macro_halo {10.08 3.78}
set capture_reach 30.0
set bank_orients {MX R0 MX R0}
set chains 4
set padded_masters {sg13g2_sdfrbpq_1 sg13g2_mux4_1}
set buffers {^sg13g2_(buf|dlygate4sd\d)_\d+$}
set inverters {^sg13g2_inv_\d+$}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc result {name ok figure} {
  global failures
  puts [format "%-28s %-5s %s" $name [expr {$ok ? "pass" : "FAIL"}] $figure]
  if {!$ok} { incr failures }
}

proc microns {value} {
  global dbu
  format %.2f [expr {double($value) / $dbu}]
}

# Flow settings from the design's config.mk, as NAME = VALUE lines.
set settings {}
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\+?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dy]) / [$die dx]}]
result outline [expr {abs($ratio - $aspect) < 0.02}] \
  "[microns [$die dx]] x [microns [$die dy]] um, height/width [format %.3f $ratio]"

# MACROS
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set macros [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $macros]
set orients [lmap inst $macros { $inst getOrient }]
set west [lsort -unique [lmap inst $macros { [$inst getBBox] xMin }]]
result macro_orientation [expr {$orients eq $bank_orients}] "south to north: $orients"
result macro_column [expr {[llength $west] == 1 && $west == [$core xMin]}] \
  "west edges at [lmap x $west { microns $x }] um, core at [microns [$core xMin]] um"
set fixed [llength [lsearch -all -inline -not [lmap inst $macros { $inst isFixed }] 0]]
result macro_fixed [expr {$fixed == [llength $macros]}] "$fixed of [llength $macros] fixed"

# The pin edges face the channels: MX puts a bank's pins on its north edge.
lassign $macros bank0 bank1 bank2 bank3
set channel_a [list [[$bank0 getBBox] yMax] [[$bank1 getBBox] yMin]]
set channel_b [list [[$bank2 getBBox] yMax] [[$bank3 getBBox] yMin]]
result pin_channels [expr {[lindex $channel_a 1] > [lindex $channel_a 0] && [lindex $channel_b 1] > [lindex $channel_b 0]}] \
  "A [microns [expr {[lindex $channel_a 1] - [lindex $channel_a 0]}]] um, B [microns [expr {[lindex $channel_b 1] - [lindex $channel_b 0]}]] um"

# KEEP-OUTS
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
        [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      incr intruders
    }
  }
}
result macro_halos [expr {$intruders == 0}] "$intruders cells within the halos"

# Reserved Metal5 tracks: a blockage on each, and no Metal5 shape within spacing of one.
set metal5 [$tech findLayer Metal5]
set pitch [expr {round(1.68 * $dbu)}]
set wire_half [expr {round(0.10 * $dbu)}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    dict set blocked [expr {([$box yMin] + [$box yMax]) / 2}] 1
  }
}
set missing 0
set tracks 0
for {set y 0} {$y <= [$die yMax]} {incr y $pitch} {
  incr tracks
  if {![dict exists $blocked $y]} { incr missing }
}
result reserved_blockages [expr {$missing == 0}] "$tracks reserved tracks, $missing without a blockage"

proc via_rects {via x y layer} {
  set rects {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $rects
}

set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        lappend shapes {*}[via_rects $via $x $y $metal5]
      } elseif {[$box getTechLayer] eq $metal5} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
        lappend shapes {*}[via_rects $via $x $y $metal5]
      } elseif {[$shape getTechLayer] eq $metal5} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $metal5} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set crowding 0
foreach rect $shapes {
  lassign $rect x0 y0 x1 y1
  set width [expr {max(min($x1 - $x0, $y1 - $y0), 2 * $wire_half)}]
  set space [$metal5 findV55Spacing $width [expr {$x1 - $x0}]]
  set first [expr {int(floor(double($y0 - $wire_half - $space) / $pitch)) + 1}]
  set last [expr {int(floor(double($y1 + $wire_half + $space - 1) / $pitch))}]
  if {$first <= $last} { incr crowding }
}
result reserved_tracks [expr {$crowding == 0}] "[llength $shapes] Metal5 shapes, $crowding crowd a reserved track"

# Read data reaches its capture flop within a short reach of the SRAM's output pin, pin to pin.
proc capture_loads {net} {
  global buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp $buffers [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} { lappend loads {*}[capture_loads $out] }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set reach [expr {round($capture_reach * $dbu)}]
set captures 0
set beyond 0
set farthest 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    foreach load [capture_loads [$iterm getNet]] {
      set box [$load getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) +
                          abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]
      incr captures
      if {$distance > $reach} { incr beyond }
      set farthest [expr {max($farthest, $distance)}]
    }
  }
}
result capture_flops [expr {$beyond == 0}] \
  "$captures read-data loads, $beyond beyond $capture_reach um, farthest [microns $farthest] um"

# UTILIZATION
# Standard cells by their centres against the row area of each region.
set x_west [$core xMin]
set x_east [$core xMax]
set x_column [[$bank0 getBBox] xMax]
set regions [list \
  [list south_band $x_west [$core yMin] $x_east [[$bank0 getBBox] yMin]] \
  [list channel_a $x_west [lindex $channel_a 0] $x_column [lindex $channel_a 1]] \
  [list channel_b $x_west [lindex $channel_b 0] $x_column [lindex $channel_b 1]] \
  [list east_column $x_column [[$bank0 getBBox] yMin] $x_east [[$bank3 getBBox] yMax]] \
  [list north_band $x_west [[$bank3 getBBox] yMax] $x_east [$core yMax]]]
foreach region $regions {
  set name [lindex $region 0]
  dict set row_area $name 0.0
  dict set cell_area $name 0.0
}
set total_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set total_rows [expr {$total_rows + double([$box dx]) * [$box dy]}]
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      dict set row_area $name [expr {[dict get $row_area $name] + double($dx) * $dy}]
    }
  }
}
set total_cells 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set total_cells [expr {$total_cells + $area}]
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
      break
    }
  }
}
set core_free [expr {double([$core dx]) * [$core dy]}]
foreach macro $macros {
  set box [$macro getBBox]
  set core_free [expr {$core_free - double([$box getDX]) * [$box getDY]}]
}
result utilization [expr {100 * $total_cells / $core_free <= $region_limit}] \
  [format "%.1f%% of the core less macros, %.1f%% of the rows" [expr {100 * $total_cells / $core_free}] [expr {100 * $total_cells / $total_rows}]]
foreach region $regions {
  set name [lindex $region 0]
  set used [expr {100 * [dict get $cell_area $name] / max([dict get $row_area $name], 1)}]
  result "region $name" [expr {$used <= $region_limit}] \
    [format "%.1f%% of %.0f um2 of rows" $used [expr {[dict get $row_area $name] / $dbu / $dbu}]]
}

# PINS
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] { lappend layers [[$pin_box getTechLayer] getName] }
    }
    if {[lsort -unique $layers] ne "TopMetal1"} { lappend misplaced "$name on [lsort -unique $layers]" }
    continue
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[string match np_* $name]} {
    set ok [expr {[$box yMax] == [$die yMax]}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $south_pin_start * $dbu}]
  }
  if {!$ok || [$layer getName] ni {Metal2 Metal4}} {
    lappend misplaced $name
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "NP on the north edge, the rest on the south edge east of $south_pin_start um; misplaced: [llength $misplaced] [lrange $misplaced 0 4]"

# SCAN
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Follows a net back through buffers, delay cells and inverters to a cell output pin or a port.
# Returns the kind (port, pin or none), the port name or pin, and the number of inversions.
proc source_of {net} {
  global buffers inverters
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return [list none "" $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $inverters $master]} {
      incr inversions
    } elseif {![regexp $buffers $master]} {
      return [list pin $driver $inversions]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [list none "" $inversions] }
  }
}

set scan_flops {}
set plain_flops {}
set gates {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_sdfrbpq_1"} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_(s?dfrbp|sdfbbp|dfrbpq)} $master]} {
    lappend plain_flops $inst
  } elseif {$master eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
result scan_flops [expr {[llength $plain_flops] == 0}] \
  "[llength $scan_flops] sg13g2_sdfrbpq_1, [llength $plain_flops] other flops"

set enables 0
foreach inst [concat $scan_flops $gates] {
  lassign [source_of [[$inst findITerm SCE] getNet]] kind name inversions
  if {$kind eq "port" && $name eq "scan_en" && $inversions % 2 == 0} { incr enables }
}
result scan_enable [expr {$enables == [llength $scan_flops] + [llength $gates]}] \
  "$enables of [llength $scan_flops] flops and [llength $gates] clock gates on scan_en"

# Walk each chain back from its scan_out port to its scan_in port.
set seen {}
set lengths {}
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  lassign [source_of [$port getNet]] kind from inversions
  set length 0
  while {$kind eq "pin"} {
    set inst [$from getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [dict exists $seen [$inst getName]]} break
    dict set seen [$inst getName] $chain
    incr length
    set scan_data [[$inst findITerm SCD] getNet]
    if {$scan_data eq "NULL"} { set kind none; break }
    lassign [source_of $scan_data] kind from steps
    incr inversions $steps
  }
  if {$kind ne "port" || $from ne "scan_in\[$chain\]" || $inversions % 2} { lappend broken $chain }
  lappend lengths $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_chains [expr {[llength $broken] == 0 && [dict size $seen] == [llength $scan_flops] && $spread <= 1}] \
  "lengths $lengths, [dict size $seen] of [llength $scan_flops] flops stitched, broken: $broken"

# Padding: a free site each side of scan flops and four-input muxes, inside the row.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set rows {}
foreach inst $cells {
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [[$inst getMaster] getName]]
}
set crowded 0
set padded 0
dict for {y members} $rows {
  set members [lsort -integer -index 0 $members]
  for {set index 0} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index] x0 x1 master
    if {$master ni $padded_masters} continue
    incr padded
    if {$index > 0 && $x0 - [lindex $members $index-1 1] < $site_width} { incr crowded; continue }
    if {$index < [llength $members] - 1 && [lindex $members $index+1 0] - $x1 < $site_width} { incr crowded }
  }
}
result padding [expr {$crowded == 0}] "$crowded of $padded padded cells touch a neighbour"

# ROUTING LAYERS
set signal "[dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]"
set clock [dict get $settings CLOCK_ROUTING_LAYERS]
result routing_layers [expr {$signal eq "Metal2-Metal5" && $clock eq "Metal4-Metal5"}] \
  "signals $signal, clock trunks $clock"
set top_metal2 [$tech findLayer TopMetal2]
set on_top 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal2} { incr on_top }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {![$shape isVia] && [$shape getTechLayer] eq $top_metal2} { incr on_top }
    }
  }
}
result top_metal2_free [expr {$on_top == 0}] "$on_top shapes on TopMetal2"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
