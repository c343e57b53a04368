foreach lef $::env(SDC_LEFS) {
  read_lef $lef
}
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

# The budgets count from the mean register arrival of the routed tree, so the written constraints
# name the register that stands for it. They are written once, at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(SDC_OUT)
