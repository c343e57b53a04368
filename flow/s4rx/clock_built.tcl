source [file join [file dirname [info script]] report_stage.tcl]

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

# REPAIR
repair_timing_helper
unset_clock_uncertainty -hold $ram_clock_pins

# RESET SYNCHRONIZERS
# Shift mode times each reset port as a tester input, and its removal check at the synchronizer sees little
# more than the input buffer, while the functional constraints that the repair reads take the resets off
# hold. A delay cell in front of each synchronizer's reset pins keeps that check met.
foreach sync {u_core_reset_sync u_fab_reset_sync} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $sync.*/RESET_B] -buffer_name ${sync}_delay
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
