# RAM STRIPS
# The strip over a statistics RAM's pin edge, between the RAM and the partition above it, is entered only at
# its ends. Its lowest three rows hold the capture flops and the RAM's own cells (capture.tcl), and a
# placement blockage closes the rest. Each strip is {x0 y0 x1 y1 capture_top} in database units.
proc ram_strips {} {
  set block [ord::get_db_block]
  set partition_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "s4rx_port" ? [[$inst getBBox] yMin] : 1e12}
  }]]
  set strips {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set capture_top ""
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] == [$box xMin] && [$area xMax] == [$box xMax] && [$area yMin] >= [$box yMax] &&
          ($capture_top eq "" || [$area yMin] < $capture_top)} {
        set capture_top [$area yMin]
      }
    }
    if {$capture_top eq ""} {
      error "no placement blockage over the strip of [$inst getName]"
    }
    lappend strips [list [$box xMin] [$box yMax] [$box xMax] $partition_bottom $capture_top]
  }
  if {[llength $strips] != 2} {
    error "expected the strips of two statistics RAMs, found [llength $strips]"
  }
  return $strips
}

# The strip that holds the point, or an empty list.
proc strip_at {strips x y} {
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $strip }
  }
  return {}
}

# Lower left x, in database units, for a cell of this width at the nearer end of the strip, clear of it by
# the gap.
proc strip_end_x {strip x width gap} {
  lassign $strip x0 y0 x1 y1
  if {$x - $x0 < $x1 - $x} {
    return [expr {$x0 - $gap - $width}]
  }
  return [expr {$x1 + $gap}]
}

# Cells in a strip with a pin on a clock net above the leaves, as names (clock_nets.tcl walks the tree).
proc clock_cells_in_strips {strips} {
  set cells {}
  foreach net [clock_nets_above_leaves] {
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[llength [strip_at $strips [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]} {
        dict set cells [$inst getName] 1
      }
    }
  }
  dict keys $cells
}
