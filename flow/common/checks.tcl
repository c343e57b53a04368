# FLOW CHECKS
# Each check stops the step with an error, so that make fails.
namespace eval checks {}

proc checks::supplies {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  supply_pins
}

# Every supply pin of every cell and macro is on the supply net of its kind.
proc checks::supply_pins {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not connected, such as [lrange $loose 0 3]"
  }
}

# Macros must be fixed, inside the core, on the manufacturing grid and clear of each other.
proc checks::macros {} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The constraints are read again, and any warning (such as a name that matches nothing) is an error.
proc checks::constraints {sdc} {
  with_output_to_variable text { read_sdc $sdc }
  if {[regexp -nocase {warning|error} $text]} {
    error "reading $sdc gave:\n$text"
  }
}

# Every endpoint constrained, every register clocked, every port with a delay.
proc checks::timing_setup {report} {
  with_output_to_variable text { check_setup -verbose }
  set file [open $report w]
  puts $file $text
  close $file
  if {[string trim $text] ne ""} {
    error "check_setup found gaps in the constraints, see $report"
  }
}
