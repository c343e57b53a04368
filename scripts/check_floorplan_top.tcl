source [file join [file dirname [info script]] ../flow/common/grid.tcl]

set partition_names {u_port0 u_port1 u_port2 u_port3}
set channel_min 40.0
set side_min 20.0
set band_min 280.0
set strip_min 30.0
set partition_y_step 15.12
set site 0.48
set ram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set ram_span 700.0                     ;# RAMs stay west of the partitions' south pins
set macro_halo {10.08 3.78}
set capture_reach 30.0
set band_limit 50.0
set corridor_limit 40.0
set strip_limit 30.0
set clock_pin_reach 5.0                ;# core_clk from the middle of the south edge
set top_chains {16 17 18}
set fabric_chain 19
set padded_masters {sg13g2_sdfrbpq_1 sg13g2_mux4_1}
set buffers {^sg13g2_(buf|dlygate4sd\d)_\d+$}
set inverters {^sg13g2_inv_\d+$}
set clock_gates {^sg13g2_s?lgcp_\d+$}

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

proc dbu {microns} {
  global dbu
  expr {round($microns * $dbu)}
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

set die [$block getDieArea]
set core [$block getCoreArea]
set partitions {}
set rams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "s4rx_port"} {
    lappend partitions $inst
  } elseif {[$master getName] eq $ram_master} {
    lappend rams $inst
  } elseif {![$master isBlock]} {
    lappend cells $inst
  }
}
set by_x {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}}
set partitions [lsort -command $by_x $partitions]
set rams [lsort -command $by_x $rams]

# PARTITIONS
set names [lmap inst $partitions { $inst getName }]
result partition_order [expr {$names eq $partition_names}] "west to east: $names"
if {$names ne $partition_names} {
  puts "the partitions are not u_port0 to u_port3, so the other checks can't run"
  exit 1
}
set orients [lsort -unique [lmap inst $partitions { $inst getOrient }]]
set fixed [llength [lsearch -all [lmap inst $partitions { $inst isFixed }] 1]]
result partition_placement [expr {$orients eq "R0" && $fixed == 4}] "orientations $orients, $fixed of 4 fixed"

set origins [lmap inst $partitions { $inst getOrigin }]
set rows_y [lsort -unique [lmap origin $origins { lindex $origin 1 }]]
set off_grid 0
foreach origin $origins {
  lassign $origin x y
  if {$x % [dbu $site] || $y % [dbu $partition_y_step]} { incr off_grid }
}
result partition_grid [expr {[llength $rows_y] == 1 && $off_grid == 0}] \
  "one row at y = [microns [lindex $rows_y 0]] um, $off_grid origins off the $site x $partition_y_step um grid"

set gaps {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend gaps [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
}
set channel [tcl::mathfunc::min {*}$gaps]
result channels [expr {$channel >= [dbu $channel_min]}] "narrowest [microns $channel] um, at least $channel_min um"

set first [[lindex $partitions 0] getBBox]
set last [[lindex $partitions end] getBBox]
set west_margin [expr {[$first xMin] - [$die xMin]}]
set east_margin [expr {[$die xMax] - [$last xMax]}]
result side_margins [expr {min($west_margin, $east_margin) >= [dbu $side_min]}] \
  "west [microns $west_margin] um, east [microns $east_margin] um, at least $side_min um"

set band_top [$first yMin]
set strip_bottom [$first yMax]
set band [expr {$band_top - [$die yMin]}]
set strip [expr {[$die yMax] - $strip_bottom}]
result band_and_strip [expr {$band >= [dbu $band_min] && $strip >= [dbu $strip_min]}] \
  "south band [microns $band] um (at least $band_min), north strip [microns $strip] um (at least $strip_min)"

# STATISTICS RAMS
# Each sits in the band under the west span of u_port2 and u_port3, with its pin edge facing north.
set placed_under {}
foreach ram $rams partition [lrange $partitions 2 3] {
  if {$ram eq "" || $partition eq ""} break
  set box [$ram getBBox]
  set west [[$partition getBBox] xMin]
  if {[$box xMin] >= $west && [$box xMax] <= $west + [dbu $ram_span] && [$box yMax] <= $band_top} {
    lappend placed_under [$partition getName]
  }
}
result ram_places [expr {[llength $rams] == 2 && $placed_under eq {u_port2 u_port3}}] \
  "[llength $rams] RAMs, under the west span of: $placed_under"
set orients [lmap ram $rams { $ram getOrient }]
set fixed [llength [lsearch -all [lmap ram $rams { $ram isFixed }] 1]]
result ram_orientation [expr {[lsort -unique $orients] eq "MX" && $fixed == [llength $rams]}] \
  "orientations $orients, $fixed of [llength $rams] fixed"

# Read data reaches its capture flop within a short reach of the RAM's output pin, pin to pin.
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
set captures 0
set beyond 0
set farthest 0
foreach ram $rams {
  foreach iterm [$ram getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    foreach load [capture_loads [$iterm getNet]] {
      set box [$load getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) +
                          abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]
      incr captures
      if {$distance > [dbu $capture_reach]} { incr beyond }
      set farthest [expr {max($farthest, $distance)}]
    }
  }
}
result capture_flops [expr {$captures > 0 && $beyond == 0}] \
  "$captures read-data loads, $beyond beyond $capture_reach um, farthest [microns $farthest] um"

# KEEP-OUTS
# Cells keep the halo around RAMs and partitions, and none stand beside the partitions.
set halo_x [dbu [lindex $macro_halo 0]]
set halo_y [dbu [lindex $macro_halo 1]]
set intruders 0
set beside 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro [concat $rams $partitions] {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
        [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      incr intruders
      break
    }
  }
  if {[$box yMax] > $band_top && [$box yMin] < $strip_bottom} { incr beside }
}
result macro_halos [expr {$intruders == 0}] "$intruders cells within the halos of RAMs and partitions"
result partition_row_free [expr {$beside == 0}] "$beside cells in the channels and side margins"

# UTILIZATION
# Standard cells by their centres, against the core area less macros of each region.
proc overlap {box x0 y0 x1 y1} {
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

set regions [list [list band [$core xMin] [$core yMin] [$core xMax] $band_top $band_limit] \
                  [list strip [$core xMin] $strip_bottom [$core xMax] [$core yMax] $strip_limit]]
# The PHY buses rise through the band under each partition's south pins.
foreach partition $partitions {
  set west [$die xMax]
  set east [$die xMin]
  foreach iterm [$partition getITerms] {
    set box [$iterm getBBox]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$box yMin] != $band_top} continue
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
  }
  lappend regions [list "corridor [$partition getName]" $west [$core yMin] $east $band_top $corridor_limit]
}
foreach region $regions {
  lassign $region name x0 y0 x1 y1 limit
  set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach ram $rams {
    set free [expr {$free - [overlap [$ram getBBox] $x0 $y0 $x1 $y1]}]
  }
  set used 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set percent [expr {100 * $used / max($free, 1)}]
  result "region $name" [expr {$percent <= $limit}] \
    [format "%.1f%% of %.0f um2, at most %.0f%%" $percent [expr {$free / $dbu / $dbu}] $limit]
}

# PINS
# Partition ports stand straight below or above their partition pin, on its layer, and reach it
# through buffers only.
proc through_buffers {net} {
  global buffers
  set ends {}
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp $buffers [[$inst getMaster] getName]]} {
        lappend ends $iterm
        continue
      }
      foreach pin {A X} {
        set next [[$inst findITerm $pin] getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return $ends
}

proc pin_layer {bterm} {
  [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}

set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
set unaligned {}
set aligned 0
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
  set south [expr {[$box yMin] == [$die yMin]}]
  set north [expr {[$box yMax] == [$die yMax]}]
  set east [expr {[$box xMax] == [$die xMax]}]
  set partition_pin ""
  if {[regexp {^(phy|fs|np)(\d)_?(.*)$} $name -> group index rest]} {
    set side [expr {$group eq "np" ? $north : $south}]
    set partition_pin [list u_port$index [expr {$group eq "fs" ? "fs_$rest" : "${group}_$rest"}]]
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index] && $index < 16} {
    set side $south
    set partition_pin [list u_port[expr {$index / 4}] "scan_$direction\[[expr {$index % 4}]\]"]
  } elseif {$name eq "core_clk"} {
    set side [expr {$south && abs(([$box xMin] + [$box xMax]) / 2 - $die_centre) <= [dbu $clock_pin_reach]}]
  } elseif {$name in {fab_clk fab_rst_n} || [string match ahb_* $name]} {
    set side $east
  } else {
    set side $south
  }
  if {!$side || [pin_layer $bterm] ni {Metal2 Metal3 Metal4}} {
    lappend misplaced $name
  }
  if {$partition_pin eq ""} continue
  lassign $partition_pin instance pin
  set iterm [[$block findInst $instance] findITerm $pin]
  set ok 0
  if {$iterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set pin_box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set ok [expr {[$pin_box xMin] + [$pin_box xMax] == [$box xMin] + [$box xMax] &&
                  [[$shape getTechLayer] getName] eq [pin_layer $bterm] &&
                  $iterm in [through_buffers [$bterm getNet]]}]
  }
  if {$ok} { incr aligned } else { lappend unaligned $name }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "PHY, FIFO status, scan and test south, NP north, AHB and fabric east; misplaced: [llength $misplaced] [lrange $misplaced 0 4]"
result pin_alignment [expr {[llength $unaligned] == 0 && $aligned > 0}] \
  "$aligned ports over their partition pin; off it: [llength $unaligned] [lrange $unaligned 0 4]"

# SUPPLY STRAPS
# Every TopMetal1 supply pin of a partition lies under a top strap of its net that runs past both of its ends.
set top_metal1 [$tech findLayer TopMetal1]
set uncovered 0
set supply_pins 0
foreach partition $partitions {
  set partition_box [$partition getBBox]
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach strap [$swire getWires] {
        if {![$strap isVia] && [$strap getTechLayer] eq $top_metal1} {
          lappend straps [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
        }
      }
    }
    set ranges {}
    foreach mpin [[[$partition getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $top_metal1} {
          dict set ranges [expr {[$partition_box xMin] + [$shape xMin]}] [expr {[$partition_box xMin] + [$shape xMax]}]
        }
      }
    }
    dict for {x0 x1} $ranges {
      incr supply_pins
      set covered 0
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 <= $x0 && $sx1 >= $x1 && $sy0 < [$partition_box yMin] && $sy1 > [$partition_box yMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} { incr uncovered }
    }
  }
}
result supply_straps [expr {$supply_pins > 0 && $uncovered == 0}] \
  "$supply_pins partition supply pins, $uncovered without a strap of their net"

# SCAN
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Follows a net back through buffers, delay cells and inverters (and clock gates, if asked) to a
# cell output pin or a port. Returns the kind (port, pin or none), the port name or pin, and the
# number of inversions.
proc source_of {net {through_gates 0}} {
  global buffers inverters clock_gates
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return [list none "" $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_gates && [regexp $clock_gates $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp $inverters $master] || [regexp $buffers $master]} {
      if {[regexp $inverters $master]} { incr inversions }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list pin $driver $inversions]
    }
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
  } elseif {[regexp $clock_gates $master]} {
    lappend gates $inst
  }
}
result scan_flops [expr {[llength $plain_flops] == 0}] \
  "[llength $scan_flops] sg13g2_sdfrbpq_1, [llength $plain_flops] other flops"

set enables 0
set enable_pins [concat [lmap inst [concat $scan_flops $gates] { $inst findITerm SCE }] \
                        [lmap partition $partitions { $partition findITerm scan_en }]]
foreach iterm $enable_pins {
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lassign [source_of $net] kind name inversions
  if {$kind eq "port" && $name eq "scan_en" && $inversions % 2 == 0} { incr enables }
}
result scan_enable [expr {$enables == [llength $enable_pins]}] \
  "$enables of [llength $scan_flops] flops, [llength $gates] clock gates and 4 partitions on scan_en"

# Partition chains: scan_in[i] feeds u_portN scan_in[i mod 4], and u_portN scan_out[i mod 4] drives scan_out[i].
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
  set partition [$block findInst "u_port[expr {$chain / 4}]"]
  set local [expr {$chain % 4}]
  set in_net [[$partition findITerm "scan_in\[$local\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set ok [expr {$in_net ne "NULL" && $out_net ne "NULL"}]
  if {$ok} {
    lassign [source_of $in_net] kind name inversions
    set ok [expr {$kind eq "port" && $name eq "scan_in\[$chain\]" && $inversions % 2 == 0}]
  }
  if {$ok} {
    lassign [source_of $out_net] kind pin inversions
    set ok [expr {$kind eq "pin" && [$pin getInst] eq $partition &&
                  [[$pin getMTerm] getName] eq "scan_out\[$local\]" && $inversions % 2 == 0}]
  }
  if {!$ok} { lappend broken $chain }
}
result partition_chains [expr {[llength $broken] == 0}] "chains 0 to 15 through the partitions, broken: $broken"

# Top chains, walked back from scan_out to scan_in. Each keeps to one clock domain.
proc domain_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  lassign [source_of $net 1] kind name
  expr {$kind eq "port" ? $name : ""}
}

set seen {}
set lengths {}
set broken {}
set mixed {}
foreach chain [concat $top_chains $fabric_chain] {
  set port [$block findBTerm "scan_out\[$chain\]"]
  lassign [source_of [$port getNet]] kind from inversions
  set length 0
  set domains {}
  while {$kind eq "pin"} {
    set inst [$from getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [dict exists $seen [$inst getName]]} break
    dict set seen [$inst getName] $chain
    dict set domains [domain_of $inst] 1
    incr length
    set scan_data [[$inst findITerm SCD] getNet]
    if {$scan_data eq "NULL"} { set kind none; break }
    lassign [source_of $scan_data] kind from steps
    incr inversions $steps
  }
  if {$kind ne "port" || $from ne "scan_in\[$chain\]" || $inversions % 2} { lappend broken $chain }
  set expected [expr {$chain == $fabric_chain ? "fab_clk" : "core_clk"}]
  if {[dict keys $domains] ne $expected} { lappend mixed "$chain:[join [dict keys $domains] +]" }
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
result scan_chains [expr {[llength $broken] == 0 && [dict size $seen] == [llength $scan_flops] && $spread <= 1}] \
  "lengths $lengths, [dict size $seen] of [llength $scan_flops] flops stitched, broken: $broken"
result scan_domains [expr {[llength $mixed] == 0}] \
  "chains $top_chains on core_clk, chain $fabric_chain on fab_clk; otherwise: $mixed"

# Padding: a free site each side of scan flops and four-input muxes, inside the row.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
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

# RESERVED METAL5 TRACKS
set metal5 [$tech findLayer Metal5]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    dict set blocked [expr {([$box yMin] + [$box yMax]) / 2}] 1
  }
}
set tracks [grid::reserved_tracks]
set missing [llength [lmap y $tracks { if {[dict exists $blocked $y]} continue; set y }]]
result reserved_blockages [expr {$missing == 0}] "[llength $tracks] reserved tracks, $missing without a blockage"
set crowding [grid::reserved_conflicts]
result reserved_tracks [expr {[llength $crowding] == 0}] \
  "[llength [grid::metal5_shapes]] Metal5 shapes, [llength $crowding] crowd a reserved track"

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
