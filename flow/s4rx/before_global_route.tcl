source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] strips.tcl]
source [file join [file dirname [info script]] ../s4rx_port/clock_nets.tcl]

# CLOCK LAYERS BY NET
# The router takes the clock layer range only for nets that reach no register clock pin, and counts a clock
# gate's pin as one, so the nets into the gates of the band and the statistics engine are held to the clock
# layers by name.
# A partition's clock pin counts as a register's too, but its net feeds the partition's own tree, so it
# is held to the clock layers as well.
source $::env(NET_LAYERS_TCL)
set partition_clock_nets [get_nets -of_objects [get_pins u_port*/core_clk]]
restrict_net_layers [concat [clock_nets_above_leaves] $partition_clock_nets] $::env(CLOCK_ROUTING_LAYERS)

# NETS ACROSS THE STATISTICS RAMS
# The strip between a statistics RAM's pin edge and the partition above can be entered only at its ends,
# and its west mouth was short of tracks. A net of the band that passes a RAM from end to end without
# reaching it runs on Metal4 and Metal5, so that it crosses over the RAM and leaves the strip to the
# RAM's own nets.
set crossing [band_nets_across_rams]
restrict_net_layers [get_nets $crossing] Metal4-Metal5
utl::info FLW 28 "[llength $crossing] nets of the band across a statistics RAM held to Metal4 and Metal5."

# ANTENNA CELLS AT THE PARTITIONS
# The partition's abstract gives each pin only the antenna area of its own wiring, so a long top-level wire
# into a partition input, or from a partition output to a gate of the top, can break the antenna rule in the
# merged GDS while the router's check passes. An antenna diode therefore goes beside every partition input
# pin and beside every gate that a partition output drives, before the router repairs what it sees.

# Lower left corner of the row nearest to a point, as close to its x as the row allows.
proc nearest_row_spot {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set rise [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    set left [expr {min(max($x, [$box xMin]), [$box xMax] - 4 * $site_width)}]
    set left [expr {[$box xMin] + (($left - [$box xMin]) / $site_width) * $site_width}]
    set distance [expr {$rise + abs($left - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left [$box yMin] [$row getOrient]]
    }
  }
  lrange $best 1 end
}

proc add_diode {net x y} {
  lassign [nearest_row_spot $x $y] left bottom orient
  set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] \
    "partition_antenna_$::diodes"]
  [$diode findITerm A] connect $net
  $diode setOrient $orient
  $diode setLocation $left $bottom
  $diode setPlacementStatus PLACED
  incr ::diodes
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set ::diodes 0
set partition_master [[ord::get_db] findMaster s4rx_port]
foreach partition [[ord::get_db_block] getInsts] {
  if {[$partition getMaster] ne $partition_master} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    # The clock pin gets no diode, because its net is above the leaves and must stay on Metal4 and
    # Metal5; the router's antenna repair protects it with jumpers instead.
    if {[[$iterm getMTerm] getName] eq "core_clk"} continue
    if {[$iterm isInputSignal]} {
      add_diode $net {*}[centre [$iterm getBBox]]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] getMaster] eq $partition_master} continue
        add_diode $net {*}[centre [[$load getInst] getBBox]]
      }
    }
  }
}
utl::info FLW 41 "Placed $::diodes antenna diodes at partition inputs and at the gates that partitions drive."

global_connect
detailed_placement
check_placement -verbose
