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

# The capture rows of both strips closed to new cells by a placement blockage, with the cells already in them
# held in place. Returns the blockages and the held cells, for open_capture_rows.
proc close_capture_rows {strips} {
  set block [ord::get_db_block]
  set blockages {}
  set held {}
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1 capture_top
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $capture_top]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $capture_top} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
  }
  return [list $blockages $held]
}

proc open_capture_rows {closed} {
  lassign $closed blockages held
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
  }
}

# Nets of the band that pass a statistics RAM from end to end without reaching it, below the partitions, as
# names.
proc band_nets_across_rams {} {
  set block [ord::get_db_block]
  set ram_boxes {}
  set ram_insts {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13* [[$inst getMaster] getName]]} {
      lappend ram_boxes [$inst getBBox]
      lappend ram_insts $inst
    }
  }
  set partition_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "s4rx_port" ? [[$inst getBBox] yMin] : 1e12}
  }]]
  set crossing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set top 0
    set touches_ram 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $ram_insts $inst] >= 0} { set touches_ram 1; break }
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      set top [expr {max($top, [$box yMax])}]
    }
    if {$touches_ram || [llength $xs] < 2 || [llength [$net getBTerms]] || $top > $partition_bottom} continue
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    foreach box $ram_boxes {
      if {$low < [$box xMin] && $high > [$box xMax]} {
        lappend crossing [$net getName]
        break
      }
    }
  }
  return $crossing
}
