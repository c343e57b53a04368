set access_reach 1.5               ;# microns around a pin that a clock net may use to climb to Metal4
set lower_layers {Metal1 Metal2 Metal3}
set padded_masters {sg13g2_sdfrbpq_* sg13g2_mux4_1}
set reserved_pitch 1.68
set failures 0

proc result {name ok figure} {
  global failures
  puts [format "%-18s %-5s %s" $name [expr {$ok ? "pass" : "FAIL"}] $figure]
  if {!$ok} { incr failures }
}

proc microns {value} {
  format %.1f [expr {double($value) / 1000}]
}

foreach name {RULES_LEFS RULES_LIBS RULES_DEF RULES_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$name is not set"
    exit 1
  }
}
foreach file [concat $::env(RULES_LEFS) $::env(RULES_LIBS) $::env(RULES_DEF) $::env(RULES_SDC)] {
  if {![file readable $file]} {
    puts "$file is missing"
    exit 1
  }
}
set blocks [expr {[info exists ::env(RULES_BLOCKS)] ? $::env(RULES_BLOCKS) : {}}]

foreach lef $::env(RULES_LEFS) {
  read_lef $lef
}
foreach lib $::env(RULES_LIBS) {
  read_liberty $lib
}
read_def $::env(RULES_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
puts "design [$block getName], [file normalize $::env(RULES_DEF)]"
puts "die ([microns [$die xMin]] [microns [$die yMin]]) ([microns [$die xMax]] [microns [$die yMax]]) um\n"

# CLOCK NETWORK
# A leaf net drives register or SRAM clock pins and nothing that passes the clock on. Every other
# net of the tree is above the leaves: the nets into clock gates, buffers and inverters, and into
# the clock pin of a hardened block, whose own tree continues inside it.
read_sdc $::env(RULES_SDC)
set_propagated_clock [all_clocks]

set sink_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] 1
}

set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if {$net eq ""} {
      puts "clock source [get_full_name $source] has no net"
      exit 1
    }
    lappend queue $net
  }
}
set kinds {}
set gated {}
set mixed 0
set stray {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set name [get_full_name $net]
  if {[dict exists $kinds $name]} continue
  set sinks 0
  set onward 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[dict exists $sink_pins [get_full_name $pin]]} {
      incr sinks
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $blocks} {
      incr onward
      continue
    }
    set passed 0
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    set plain [expr {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])}]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {![sta::is_clock $output]} continue
      set passed 1
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} { lappend queue $next }
    }
    if {$passed} {
      incr onward
      if {!$plain} { dict set gated $name 1 }
    } else {
      lappend stray [get_full_name $pin]
    }
  }
  if {$onward && $sinks} { incr mixed }
  dict set kinds $name [expr {$onward ? "upper" : "leaf"}]
}

# CLOCK WIRE BY LAYER
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend boxes $box }
    }
  }
  return $boxes
}

proc near_pin {shape boxes reach} {
  foreach box $boxes {
    if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach &&
        [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
      return 1
    }
  }
  return 0
}

set reach [expr {round($access_reach * 1000)}]
set lengths {}
set unrouted {}
set offenders {}
dict for {name kind} $kinds {
  set net [sta::sta_to_db_net [get_nets $name]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} { lappend unrouted $name }
    continue
  }
  set boxes [pin_boxes $net]
  set beyond 0
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    set length [expr {max(0, max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY]))}]
    set part run
    if {$kind eq "upper" && $layer in $lower_layers} {
      if {[near_pin $shape $boxes $reach]} {
        set part access
      } else {
        incr beyond $length
      }
    }
    dict incr lengths "$kind $layer $part" $length
  }
  if {$beyond} { lappend offenders [list $name $beyond [expr {[dict exists $gated $name] ? "into a clock gate" : ""}]] }
}

set counts [dict create leaf 0 upper 0]
foreach kind [dict values $kinds] { dict incr counts $kind }
puts "clock nets: [dict get $counts leaf] at the leaves, [dict get $counts upper] above them\
 ([format %d $mixed] of these also drive register clock pins)"
puts [format "%-10s %12s %12s %14s" layer "leaf um" "above um" "of it access"]
set layers {}
foreach key [dict keys $lengths] { lappend layers [lindex $key 1] }
foreach layer [lsort -unique $layers] {
  set leaf [expr {[dict exists $lengths "leaf $layer run"] ? [dict get $lengths "leaf $layer run"] : 0}]
  set run [expr {[dict exists $lengths "upper $layer run"] ? [dict get $lengths "upper $layer run"] : 0}]
  set access [expr {[dict exists $lengths "upper $layer access"] ? [dict get $lengths "upper $layer access"] : 0}]
  puts [format "%-10s %12s %12s %14s" $layer [microns $leaf] [microns [expr {$run + $access}]] [microns $access]]
}
set offenders [lsort -integer -decreasing -index 1 $offenders]
set total 0
set into_gates 0
foreach offender $offenders {
  incr total [lindex $offender 1]
  if {[lindex $offender 2] ne ""} { incr into_gates [lindex $offender 1] }
}
foreach offender [lrange $offenders 0 9] {
  lassign $offender name length note
  puts [format "  %-40s %8s um on Metal1 to Metal3 %s" $name [microns $length] $note]
}
puts "  [microns $into_gates] um of it on [llength [lsearch -all -index 2 -not $offenders {}]] nets into clock gates,\
 [dict size $gated] such nets in all"
if {[llength $stray]} {
  puts "clock reaches [llength $stray] pins that are neither clock pins nor tree cells, such as [lrange $stray 0 2]"
}
puts ""
result clock_routed [expr {[llength $unrouted] == 0 && [dict size $kinds] > 0}] \
  "[llength $unrouted] of [dict size $kinds] clock nets have no wire [lrange $unrouted 0 2]"
result clock_layers [expr {$total == 0 && [llength $unrouted] == 0}] \
  "[microns $total] um of clock wire above the leaves on Metal1 to Metal3 beyond $access_reach um of a pin,\
 on [llength $offenders] nets"

# PADDING
# A free site on each side of every scan flop and four-input mux. Fill cells count as free, since
# they carry no pins.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$master getName]]
}
set padded {}
set crowded {}
dict for {y members} $rows {
  set members [lsort -integer -index 0 $members]
  set last [expr {[llength $members] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $members $index] x0 x1 name master
    set kept ""
    foreach pattern $padded_masters {
      if {[string match $pattern $master]} { set kept $pattern }
    }
    if {$kept eq ""} continue
    dict incr padded $kept
    foreach side {-1 1} {
      set other [expr {$index + $side}]
      if {$other < 0 || $other > $last} continue
      lassign [lindex $members $other] other_x0 other_x1 other_name other_master
      set gap [expr {$side < 0 ? $x0 - $other_x1 : $other_x0 - $x1}]
      if {$gap < $site_width} {
        lappend crowded "$name beside $other_name ($other_master)"
      }
    }
  }
}
foreach pair [lrange $crowded 0 9] {
  puts "  $pair"
}
set counts [lmap pattern $padded_masters { format "%d %s" [expr {[dict exists $padded $pattern] ? [dict get $padded $pattern] : 0}] $pattern }]
result padding [expr {[llength $crowded] == 0 && [dict size $padded] > 0}] \
  "[llength $crowded] crowded sides among [join $counts {, }]"

# METAL5 AND TOPMETAL2 SHAPES
# Rectangles of every wire, via, pin and special wire, as {x0 y0 x1 y1 owner wire}, and of the
# pins and obstructions of the macros and blocks, as {x0 y0 x1 y1 instance block}.
proc via_rects {via x y layer} {
  set rects {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $rects
}

proc layer_shapes {block layer} {
  set shapes {}
  foreach net [$block getNets] {
    set owner [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] x y
          foreach rect [via_rects $via $x $y $layer] { lappend shapes [concat $rect $owner wire] }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner wire]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach rect [via_rects $via $x $y $layer] { lappend shapes [concat $rect $owner wire] }
      } elseif {[$shape getTechLayer] eq $layer} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner wire]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName] wire]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    set transform [$inst getTransform]
    foreach box $boxes {
      if {[$box getTechLayer] ne $layer} continue
      set rect [$box getBox]
      $transform apply $rect
      lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName] block]
    }
  }
  return $shapes
}

# RESERVED METAL5 TRACKS
# A track is free when a minimum-width wire on its centre line keeps the layer's spacing to
# every shape over the whole width of the die. A hardened block's abstract only has to leave
# its tracks open, because its own layout is checked on its own database, and the block must
# stand on the reserved grid so that its tracks continue the top's.
set metal5 [$tech findLayer Metal5]
set pitch [expr {round($reserved_pitch * 1000)}]
set half [expr {[$metal5 getWidth] / 2}]
set first [expr {int(ceil(double([$die yMin]) / $pitch))}]
set last [expr {int(floor(double([$die yMax]) / $pitch))}]
set shapes [layer_shapes $block $metal5]
set on_track {}
set crowding {}
foreach shape $shapes {
  lassign $shape x0 y0 x1 y1 owner kind
  set width [expr {max(min($x1 - $x0, $y1 - $y0), 2 * $half)}]
  set space [$metal5 findV55Spacing $width [expr {$x1 - $x0}]]
  set low [expr {max($first, int(floor(double($y0 - $half - $space) / $pitch)) + 1)}]
  set high [expr {min($last, int(ceil(double($y1 + $half + $space) / $pitch)) - 1)}]
  for {set track $low} {$track <= $high} {incr track} {
    set y [expr {$track * $pitch}]
    set where [format "%s at (%s %s) near y = %s" $owner [microns $x0] [microns $y0] [microns $y]]
    if {$y0 < $y + $half && $y1 > $y - $half} {
      lappend on_track $where
    } elseif {$kind eq "wire"} {
      lappend crowding $where
    }
  }
}
set off_grid {}
set hardened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} continue
  incr hardened
  if {[lindex [$inst getOrigin] 1] % $pitch} { lappend off_grid [$inst getName] }
}
foreach where [lrange [concat $on_track $crowding] 0 4] {
  puts "  $where"
}
result reserved_tracks [expr {[llength $on_track] + [llength $crowding] + [llength $off_grid] == 0 && [llength $shapes] > 0}] \
  "[expr {$last - $first + 1}] tracks every $reserved_pitch um, [llength $shapes] Metal5 shapes,\
 [llength $on_track] on a track, [llength $crowding] within spacing of one[expr {$hardened ?\
 ", [expr {$hardened - [llength $off_grid]}] of $hardened blocks on the grid $off_grid" : ""}]"

# TOPMETAL2
set top_metal2 [$tech findLayer TopMetal2]
if {$top_metal2 eq "NULL"} {
  puts "the technology has no TopMetal2"
  exit 1
}
set shapes [layer_shapes $block $top_metal2]
foreach shape [lrange $shapes 0 4] {
  lassign $shape x0 y0 x1 y1 owner kind
  puts "  $owner at ([microns $x0] [microns $y0]) ([microns $x1] [microns $y1])"
}
result top_metal2 [expr {[llength $shapes] == 0}] "[llength $shapes] shapes on TopMetal2 in the database"

if {$failures} {
  puts "$failures rules failed"
  exit 1
}
puts "all rules met"
