set sources [lassign $argv top sdc out]
file mkdir $out

# LIBRARIES
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set_thread_count $::env(SYNTH_THREADS)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# CELL CHOICE
# Flops are limited to the one kind that the layout swaps for sg13g2_sdfrbpq_1. Clock gates are only
# the kind with a test enable, sg13g2_slgcp_1.
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1
              sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and polarity so that equivalence and sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}] {
  read_rtl -parameter $parameter
}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATES
# Register enables of at least eight bits become clock gates with a test enable, which the layout puts
# on scan_en. They hang below the RTL's root gates, so every unit's registers behind them are gated too;
# -not_behind_gates would leave every register behind a root gate with its multiplexer.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

synthesize -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 10 > $out/paths.rpt

# Cell counts by kind; logic cells leave out buffers and ties.
set counts [dict create all 0 macros 0 flops 0 clock_gates 0 buffers 0 ties 0]
set file [open $out/cells.rpt]
foreach line [split [read $file] \n] {
  if {![regexp {^\s*(\d+)\s+[\d.]+\s+(sg13g2_\S+|RM_\S+)$} $line -> count cell]} continue
  dict incr counts all $count
  switch -regexp -- $cell {
    {^RM_}                  { dict incr counts macros $count }
    {^sg13g2_s?dfrbpq?_}    { dict incr counts flops $count }
    {^sg13g2_s?lgcp_}       { dict incr counts clock_gates $count }
    {^sg13g2_(buf|dlygate)} { dict incr counts buffers $count }
    {^sg13g2_tie}           { dict incr counts ties $count }
  }
}
close $file
dict set counts logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties]}]
set file [open $out/counts.rpt w]
dict for {kind count} $counts {
  puts $file [format "%-12s %6d" $kind $count]
}
close $file
