source [file join [file dirname [info script]] ../common/grid.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set partition_master [[ord::get_db] findMaster s4rx_port]
set partitions [lmap inst [$block getInsts] { if {[$inst getMaster] ne $partition_master} continue; set inst }]
set band_top [expr {[[[lindex $partitions 0] getBBox] yMin] / 1000.0}]
set strip_bottom [expr {[[[lindex $partitions 0] getBBox] yMax] / 1000.0}]

# PARTITION SUPPLY PINS
# x ranges of the partition's TopMetal1 supply pins, relative to its origin.
proc supply_pins {master net_name} {
  set ranges {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend ranges [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
      }
    }
  }
  lsort -unique -real -index 0 $ranges
}
set pins(VDD) [supply_pins $partition_master VDD]
set pins(VSS) [supply_pins $partition_master VSS]
set pin_width [expr {[lindex $pins(VDD) 0 1] - [lindex $pins(VDD) 0 0]}]
set pin_pitch [expr {[lindex $pins(VDD) 1 0] - [lindex $pins(VDD) 0 0]}]

# Straps of one net centred on the partitions' supply pins, one set for each partition.
proc partition_straps {layer width net_name args} {
  global partitions pins pin_width pin_pitch core_x
  foreach inst $partitions {
    set first [expr {[[$inst getBBox] xMin] / 1000.0 + [lindex $pins($net_name) 0 0] + $pin_width / 2}]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pin_pitch -nets $net_name \
      -offset [expr {$first - $core_x}] -number_of_straps [llength $pins($net_name)] {*}$args
  }
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $grid::rail_width -followpins

# TopMetal1 straps lie over the partitions' supply pins and run the full height of the die.
partition_straps TopMetal1 $pin_width VDD -extend_to_boundary
partition_straps TopMetal1 $pin_width VSS -extend_to_boundary

# A Metal2 stripe under each TopMetal1 strap joins every rail of its net to the Metal5 straps. Rails get no
# stack of their own, because a stack's TopVia1 pad would crowd a reserved track on most of them. The stripes
# stay inside the core, clear of the Metal2 pins on the die edges.
partition_straps Metal2 $grid::rail_width VDD
partition_straps Metal2 $grid::rail_width VSS

# Metal5 straps in the band and the north strip are centred between reserved tracks, 0.8 um wide, so their
# edges keep 0.34 um from a wire on a reserved track. Ground and power stand four reserved pitches apart.
set metal5_width 0.8
set metal5_spacing [expr {4 * $grid::reserved_pitch - $metal5_width}]
set metal5_pitch [expr {9 * $grid::reserved_pitch}]
proc metal5_straps {bottom top} {
  global core_y metal5_width metal5_spacing metal5_pitch
  set half_pitch [expr {$grid::reserved_pitch / 2}]
  set first [expr {ceil(($bottom - $half_pitch) / $grid::reserved_pitch) * $grid::reserved_pitch + $half_pitch}]
  set count [expr {int(($top - $first - $metal5_width - $metal5_spacing) / $metal5_pitch) + 1}]
  add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing $metal5_spacing -pitch $metal5_pitch \
    -offset [expr {$first - $core_y}] -number_of_straps $count
}
metal5_straps [expr {$core_y + 2.0}] [expr {$band_top - 4.0}]
metal5_straps [expr {$strip_bottom + 4.0}] [expr {$core_top - 2.0}]

# The grid builder stops its TopMetal1 straps short of a block. These shapes run over each partition's supply
# pins from the band's straps to the north strip's, so the partitions are joined through their own pins.
set overlap [grid::dbu 6.0]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
foreach inst $partitions {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach range $pins($net_name) {
      lassign [lmap x $range { expr {[$box xMin] + [grid::dbu $x]} }] left right
      odb::dbSBox_create $swire $top_metal $left [expr {[$box yMin] - $overlap}] $right [expr {[$box yMax] + $overlap}] STRIPE
    }
  }
}

add_pdn_connect -grid core -layers {Metal1 Metal2}
add_pdn_connect -grid core -layers {Metal2 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# STATISTICS RAMS
# Metal5 straps centred between reserved tracks cross the RAMs' Metal4 supply pins. Each RAM's lower edge
# lies on a reserved track, so the offsets give the strap centres. Over these two RAMs the straps stand
# twice as far apart as over the partition's banks, because the statistics engine's nets between the
# two RAM sites cross them on Metal5, and at the partition's pitch global routing was short of tracks
# there. The RAMs draw under 1 mA each, so the wider pitch costs little drop.
set ram_strap_pitch [expr {2 * $grid::sram_strap_pitch}]
define_pdn_grid -name ram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid ram -layer Metal5 -width $grid::sram_strap_width -pitch $ram_strap_pitch \
  -offset [expr {$grid::reserved_pitch / 2}] -spacing [expr {$ram_strap_pitch / 2 - $grid::sram_strap_width}]
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}
