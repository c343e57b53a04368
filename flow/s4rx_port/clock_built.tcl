source [file join [file dirname [info script]] report_stage.tcl]

# SRAM CLOCK PINS
# The tree reaches the SRAM clock pins through fewer levels than the registers behind the root
# gates, so the banks come out up to 0.3 ns early. Clock buffers in front of each bank's pins bring
# it to the registers' mean at the slow corner, because the skew budget counts the SRAMs too.
set delay_cell sg13g2_buf_2
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean [lmap pin [register_clock_pins] { clock_arrival slow $pin }]]
foreach name [macro_names] {
  set groups {}
  foreach pin [sram_clock_pins $name] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  dict for {net names} $groups {
    set gap [expr {$target - [clock_arrival slow [lindex $names 0]]}]
    set step 0.1                        ;# one buffer's delay, until the first is measured
    set added 0
    while {$gap > $step / 2 && $added < 6} {
      set box [[[ord::get_db_block] findITerm [lindex $names 0]] getBBox]
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $names] -buffer_name ${name}_clock_delay \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
      estimate_parasitics -placement
      set left [expr {$target - [clock_arrival slow [lindex $names 0]]}]
      set step [expr {$gap - $left}]
      set gap $left
      incr added
    }
    utl::info FLW 21 [format "%s: %d clock buffers, %+.3f ns from the register mean at the slow corner" \
      $names $added [expr {-$gap}]]
  }
}

# PORT BUDGETS BEHIND THE TREE
# The constraints are read again with the tree built, so that port delays count from the mean
# register arrival, and the repair that the tree step skipped runs on them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPAIR
# The I0 registers are clocked through u_data_gate, and the hold of the PHY inputs into them read up to
# 0.03 ns worse at sign-off's slow corner than in the placement estimate that the repair works on. They
# are repaired to 0.05 ns more hold slack than the rest, and the extra uncertainty is taken off again.
set input_clock_pins [get_pins -of_objects [get_cells $::env(INPUT_REGISTERS)] -filter "is_clock == true"]
set_clock_uncertainty -hold 0.1 $input_clock_pins
repair_timing_helper
unset_clock_uncertainty -hold $input_clock_pins
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
