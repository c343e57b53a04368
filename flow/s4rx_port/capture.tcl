source [file join [file dirname [info script]] padding.tcl]

# CHANNEL FLOPS
# Each flop that captures an SRAM output is fixed in the channel beside its DOUT pin, because the
# read path keeps under 1 ns after the SRAM's clock-to-output. Each write register is fixed beside
# its DIN pin in the next three rows, so that the channel holds its own flops and hold delays and
# the placer can be kept out of it. The pins stand 17.68 um apart, less than a padded scan flop, so
# each flop takes the nearest free place in its rows, clear of the supply vias on the rails.
set block [ord::get_db_block]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Flops whose D input the net reaches, through buffers.
proc capture_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_\d+$} $master]} {
      lappend flops {*}[capture_flops [[$inst findITerm X] getNet]]
    } elseif {$master eq "sg13g2_sdfrbpq_1" && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    }
  }
  return $flops
}

# The flop that drives the net from its Q output, through buffers.
proc write_register {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_\d+$} $master]} {
    return [write_register [[$inst findITerm A] getNet]]
  }
  if {$master eq "sg13g2_sdfrbpq_1" && [[$driver getMTerm] getName] eq "Q"} {
    return [list $inst]
  }
  return {}
}

# Rows on the pin side of a bank, nearest first: above an MX bank, below an R0 bank.
proc pin_rows {bank first count} {
  set box [$bank getBBox]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
    if {[$bank getOrient] eq "MX" && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    } elseif {[$bank getOrient] ne "MX" && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] $first [expr {$first + $count - 1}]]
  if {[llength $rows] < $count} {
    error "no rows beside the pins of [$bank getName]"
  }
  lmap entry $rows { lindex $entry 1 }
}

# Supply vias on the rails, which no cell may cover, and the padded flops placed so far. The hook
# runs inside a procedure, so the list that the procedures share is global.
set ::blocked {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend ::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc is_free {x0 y0 x1 y1} {
  global blocked
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 <= $y1 && $by1 >= $y0} { return 0 }
  }
  return 1
}

# Fixes the flop at the free place in the rows nearest to the pin.
proc place_beside {flop pin rows} {
  global blocked site_width
  set width [[$flop getMaster] getWidth]
  set height [[$flop getMaster] getHeight]
  set target [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set spot ""
  set best 0
  foreach row $rows {
    set row_box [$row getBBox]
    set base [expr {[$row_box xMin] + round(double($target - [$row_box xMin]) / $site_width) * $site_width}]
    set rise [expr {min(abs([$row_box yMin] - [$pin yMax]), abs([$row_box yMax] - [$pin yMin]))}]
    for {set step -80} {$step <= 80} {incr step} {
      set left [expr {$base + $step * $site_width}]
      set distance [expr {abs($left - $target) + $rise}]
      if {$spot ne "" && $distance >= $best} continue
      if {$left < [$row_box xMin] + $site_width || $left + $width > [$row_box xMax] - $site_width} continue
      if {[is_free [expr {$left - $site_width}] [$row_box yMin] [expr {$left + $width + $site_width}] [expr {[$row_box yMin] + $height}]]} {
        set spot [list $row $left]
        set best $distance
      }
    }
  }
  if {$spot eq ""} {
    error "no free place for [$flop getName] beside its SRAM pin"
  }
  lassign $spot row x
  set y [[$row getBBox] yMin]
  $flop setOrient [$row getOrient]
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  lappend blocked [list [expr {$x - $site_width}] [expr {$y + 1}] [expr {$x + $width + $site_width}] [expr {$y + $height - 1}]]
}

# Data pins of a bank in bit order, as {bit iterm}.
proc data_pins {bank prefix} {
  set pins {}
  foreach iterm [$bank getITerms] {
    if {[regexp "^${prefix}\\\[(\\d+)\\\]\$" [[$iterm getMTerm] getName] -> bit] && [$iterm getNet] ne "NULL"} {
      lappend pins [list $bit $iterm]
    }
  }
  lsort -integer -index 0 $pins
}

set captured 0
set written 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} continue
  set capture_rows [pin_rows $bank 0 3]
  set write_rows [pin_rows $bank 3 3]
  foreach pin [data_pins $bank B_DOUT] {
    set iterm [lindex $pin 1]
    foreach flop [capture_flops [$iterm getNet]] {
      place_beside $flop [$iterm getBBox] $capture_rows
      incr captured
    }
  }
  foreach pin [data_pins $bank A_DIN] {
    set iterm [lindex $pin 1]
    foreach flop [write_register [$iterm getNet]] {
      if {[$flop isFixed]} continue
      place_beside $flop [$iterm getBBox] $write_rows
      incr written
    }
  }
}
utl::info FLW 7 "Fixed $captured capture flops and $written write registers beside the SRAM pins."

# ROOT CLOCK GATES
# Every unit's root gate is fixed in the rows just above the clock pin, so that the free-running
# net up to the gates stays short and each unit's tree starts at the pin. The rows belong to the
# input registers' region, so the gates join its group.
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set gate_rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] <= [$clock_box xMin] && [$row_box xMax] >= [$clock_box xMax]} {
    lappend gate_rows [list [$row_box yMin] $row]
  }
}
set gate_rows [lmap entry [lrange [lsort -integer -index 0 $gate_rows] 0 2] { lindex $entry 1 }]
set input_group [$block findGroup input_registers]
set rooted 0
foreach inst [$block getInsts] {
  foreach pattern $::env(ROOT_GATES) {
    if {[string match $pattern [$inst getName]]} {
      place_beside $inst $clock_box $gate_rows
      $input_group addInst $inst
      incr rooted
    }
  }
}
if {$rooted != [llength $::env(ROOT_GATES)]} {
  error "$rooted root clock gates found for [llength $::env(ROOT_GATES)] names in ROOT_GATES"
}
utl::info FLW 23 "Fixed $rooted root clock gates beside the clock pin."
