source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] ../s4rx_port/clock_nets.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION CLOCK PINS
# The top's registers sit behind root gates, whose trees the builder does not balance against the
# partitions' pins, so the registers inside the partitions came out about 0.35 ns ahead of the top's
# at the slow corner. Clock buffers in front of each partition's pin bring the middle of its register
# window to the middle of the top's, since the skew limit counts both levels.
# Once routed, the top's own registers spread from about 0.24 to 0.37 ns and read up to 0.18 ns later on
# sign-off's extraction than on the placement estimate here, while the partitions' windows keep their
# width. The partitions are aimed TOP_TREE_ALLOWANCE from the middle of the top's window (a negative value
# aims them earlier).
set top_times [lmap pin [register_clock_pins] { clock_arrival slow $pin }]
set top_mean [mean $top_times]
set top_middle [expr {([tcl::mathfunc::min {*}$top_times] + [tcl::mathfunc::max {*}$top_times]) / 2 \
  + $::env(TOP_TREE_ALLOWANCE)}]
foreach name [partition_names] {
  set step 0.1                          ;# one buffer's delay, until the first is measured
  set added 0
  lassign [partition_arrivals slow $name] at_pin slew earliest latest
  set gap [expr {$top_middle - ($earliest + $latest) / 2}]
  while {$gap > $step / 2 && $added < 6} {
    set box [[[ord::get_db_block] findITerm $name/core_clk] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/core_clk] -buffer_name ${name}_clock_delay \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0 - 4.0}]]
    estimate_parasitics -placement
    lassign [partition_arrivals slow $name] at_pin slew earliest latest
    set left [expr {$top_middle - ($earliest + $latest) / 2}]
    set step [expr {$gap - $left}]
    set gap $left
    incr added
  }
  utl::info FLW 24 [format "%s: %d clock buffers, registers inside %.3f to %.3f ns against the top's middle %.3f ns" \
    $name $added $earliest $latest $top_middle]
}

# RAM CLOCK PINS
# The RAMs need 0.37 ns of hold on their inputs at the fast corner, and the flops that drive them sit on
# the same leaves of the statistics tree, so each RAM's clock pins are hung up to two buffer levels nearer
# the gate, behind a buffer of their own that keeps their net a leaf. That takes hold buffers out of the
# crowded rows above the RAMs, and the pins stay inside the window of both levels' registers.
proc tree_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {![string match sg13g2_buf* [[$inst getMaster] getName]] && ![string match sg13g2_inv* [[$inst getMaster] getName]]} {
    return ""
  }
  return [[$inst findITerm A] getNet]
}
set ram_lead 0.20                       ;# ns ahead of the top's register mean, slow corner
set block [ord::get_db_block]
foreach name [ram_names] {
  set pins [ram_clock_pins $name]
  set leaf [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set leaf_arrival [clock_arrival slow [lindex $pins 0]]

  # Nets up to two levels above the leaf that carry the clock uninverted and have room for one more
  # load within the fanout limit of 8, the higher first.
  set candidates {}
  set net $leaf
  set inverted 0
  for {set up 1} {$up <= 2} {incr up} {
    set driver [[$net getFirstOutput] getInst]
    set parent [tree_parent $net]
    if {$parent eq ""} break
    if {[string match sg13g2_inv* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net $parent
    if {!$inverted && [llength [$net getITerms]] <= 8} {
      set candidates [linsert $candidates 0 $net]
    }
  }

  # The RAM's own clock buffers stand at the end of its strip nearer to its clock pin, so that only their
  # leaf net runs along the strip (strips.tcl).
  set box [[$block findInst $name] getBBox]
  set pin_box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
  set strip [strip_at $::ram_strips [$pin_box xMin] [expr {[$box yMax] + 1}]]
  set end_x [strip_end_x $strip [$pin_box xMin] 10000 2000]
  set location [list [expr {$end_x / 1000.0}] [expr {[$box yMax] / 1000.0 + 4.0}]]
  # A level is kept only if it brings the pins at least 0.05 ns earlier; a far branch can come out later.
  set kept 0
  foreach net $candidates {
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $net
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pins] -buffer_name ${name}_clock -location $location
    estimate_parasitics -placement
    if {[clock_arrival slow [lindex $pins 0]] < $leaf_arrival - 0.05} {
      set kept 1
      break
    }
    set own [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set buffer [[$own getFirstOutput] getInst]
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $leaf
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $own
    estimate_parasitics -placement
  }
  if {!$kept} {
    utl::info FLW 26 "$name: clock pins left on their leaf, as no level above brings them earlier"
    continue
  }

  # Two levels up the pins can come out 0.47 ns ahead of the registers' mean, which costs the skew limit
  # of both levels. Buffers in front of them bring them back to 0.20 ns ahead on the placement estimate,
  # within half a buffer's delay; routed, the lead comes out about 0.04 ns larger.
  set target [expr {$top_mean - $ram_lead}]
  set step 0.1
  set added 0
  set gap [expr {$target - [clock_arrival slow [lindex $pins 0]]}]
  while {$gap > $step / 2 && $added < 4} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -buffer_name ${name}_clock_delay -location $location
    estimate_parasitics -placement
    set left [expr {$target - [clock_arrival slow [lindex $pins 0]]}]
    set step [expr {$gap - $left}]
    set gap $left
    incr added
  }
}
estimate_parasitics -placement
foreach name [ram_names] {
  foreach pin [ram_clock_pins $name] {
    utl::info FLW 25 [format "%s arrival %.3f ns at the slow corner, %+.3f ns from the top's register mean" \
      [get_full_name $pin] [clock_arrival slow $pin] [expr {[clock_arrival slow $pin] - $top_mean}]]
  }
}

# NESTED CLOCK GATES
# The tree builder takes a clock gate below a root gate as one sink and does not count the tree behind
# it, so the registers behind a nested gate such as the byte RAM's capture gate came out up to 0.5 ns
# after the other registers of their root gate once routed. A gate whose registers' mean is more than
# 0.10 ns after the top's register mean takes its clock from up to two levels nearer the root, at the
# level that brings that mean nearest the top's, as the RAM pins do above.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_inv* $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match sg13g2_*gcp* $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[$inst isBlock]} {
      continue
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}
proc sinks_mean {sinks} {
  set times {}
  foreach pin $sinks {
    set time [clock_arrival slow $pin]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return "" }
  return [mean $times]
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*gcp* [[$inst getMaster] getName]]} continue
  set root 0
  foreach pattern $::env(ROOT_GATES) {
    if {[string match $pattern [$inst getName]]} { set root 1 }
  }
  if {$root} continue
  set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
  set before [sinks_mean $sinks]
  if {$before eq "" || $before < $top_mean + 0.10} continue

  set clock_iterm [$inst findITerm CLK]
  set leaf [$clock_iterm getNet]
  set candidates {}
  set net $leaf
  set inverted 0
  for {set up 1} {$up <= 2} {incr up} {
    set driver [[$net getFirstOutput] getInst]
    set parent [tree_parent $net]
    if {$parent eq ""} break
    if {[string match sg13g2_inv* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net $parent
    if {!$inverted && [llength [$net getITerms]] <= 8} { lappend candidates $net }
  }
  set best $leaf
  set best_gap [expr {abs($before - $top_mean)}]
  foreach net $candidates {
    $clock_iterm disconnect
    $clock_iterm connect $net
    estimate_parasitics -placement
    set after [sinks_mean $sinks]
    if {$after ne "" && abs($after - $top_mean) < $best_gap - 0.03} {
      set best $net
      set best_gap [expr {abs($after - $top_mean)}]
    }
  }
  $clock_iterm disconnect
  $clock_iterm connect $best
  estimate_parasitics -placement
  utl::info FLW 49 [format "%s: registers' mean %.3f ns, now %.3f ns, against the top's %.3f ns" \
    [$inst getName] $before [sinks_mean $sinks] $top_mean]
}

# The RAMs' clock buffers find their sites while the capture rows are still closed. The rows then open
# again for the repairs, which put the RAM inputs' hold delays beside the pins.
detailed_placement
open_capture_rows $::capture_closed

# PORT BUDGETS BEHIND THE TREE
# The constraints are read again with the tree built, so that port delays count from the mean register
# arrival, and the repair that the tree step skipped runs on them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_cts_tree

# RAM INPUT HOLD
# The RAM inputs are repaired to 0.2 ns more hold slack than the rest, because their hold reads up to
# 0.2 ns worse at sign-off, at minimum RC, than in the placement estimate that the repair works on. The
# extra uncertainty on the RAMs' clock pins is taken off again after the repair.
set ram_clock_pins [get_pins -of_objects [get_cells [ram_names]] -filter "is_clock == true"]
set_clock_uncertainty -hold 0.25 $ram_clock_pins

# PARTITION INPUT HOLD
# The partitions' clock pins move against the top's registers once routed (TOP_TREE_ALLOWANCE above), so
# the inputs into the partitions are repaired with 0.15 ns more hold uncertainty.
set partition_clock_pins [get_pins [lmap name [partition_names] { string cat $name /core_clk }]]
set_clock_uncertainty -hold 0.15 $partition_clock_pins

# REPAIR
repair_timing_helper
unset_clock_uncertainty -hold $ram_clock_pins
unset_clock_uncertainty -hold $partition_clock_pins

# RESET SYNCHRONIZERS
# Shift mode times each reset port as a tester input, and its removal check at the synchronizer sees little
# more than the input buffer, while the functional constraints that the repair reads take the resets off
# hold. A delay cell in front of each synchronizer's reset pins keeps that check met.
# Hold repair may already have split a synchronizer's reset net, so each net gets its own delay cell.
foreach sync {u_core_reset_sync u_fab_reset_sync} {
  set loads [dict create]
  foreach pin [get_pins $sync.*/RESET_B] {
    dict lappend loads [get_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {net pins} $loads {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pins -buffer_name ${sync}_delay$index
    incr index
  }
}
detailed_placement
check_placement -verbose
set in_strips [clock_cells_in_strips $::ram_strips]
utl::info FLW 47 "[llength $in_strips] cells on clock nets above the leaves stand in the RAM strips [lrange $in_strips 0 4]"

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
