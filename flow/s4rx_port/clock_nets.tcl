# CLOCK NETS ABOVE THE LEAVES
# Walked from the clock sources. A net is above the leaves when it drives a cell that passes the
# clock on (a buffer, an inverter or a clock gate), and a leaf when it drives clock pins of
# registers and SRAMs alone.
proc clock_nets_above_leaves {} {
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
  }

  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue [get_nets -quiet [get_full_name $source]]
    }
  }

  set seen {}
  set upper {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    set onward 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[dict exists $register_pins [get_full_name $pin]]} continue
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {![sta::is_clock $output]} continue
        set onward 1
        lappend queue [get_nets -quiet -of_objects $output]
      }
    }
    if {$onward} {
      lappend upper $net
    }
  }
  return $upper
}

# WIRE BELOW THE CLOCK LAYERS
# Pieces of the nets' wire on routing layers under the lowest clock layer, as {net layer microns
# access box}. A piece is pin access when it lies wholly within reach microns of one of the net's
# own pins.
proc clock_wire_below {nets layers reach} {
  set tech [ord::get_db_tech]
  set lowest [[$tech findLayer [lindex [split $layers -] 0]] getRoutingLevel]
  set margin [expr {round($reach * 1000)}]
  set pieces {}
  foreach net $nets {
    set net [sta::sta_to_db_net $net]
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
    }

    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] >= $lowest} continue
      set access 0
      foreach box $boxes {
        if {[$shape xMin] >= [$box xMin] - $margin && [$shape xMax] <= [$box xMax] + $margin &&
            [$shape yMin] >= [$box yMin] - $margin && [$shape yMax] <= [$box yMax] + $margin} {
          set access 1
          break
        }
      }
      set length [expr {abs([$shape getDX] - [$shape getDY]) / 1000.0}]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lappend pieces [list $name [$layer getName] $length $access $box]
    }
  }
  return $pieces
}
