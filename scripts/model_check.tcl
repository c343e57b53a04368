set side $::env(MODEL_CHECK_SIDE)
set corner $::env(MODEL_CHECK_CORNER)
foreach file [concat $::env(MODEL_CHECK_LIBS) $::env(MODEL_CHECK_NETLIST)] {
  if {![file readable $file]} {
    puts "$file is missing"
    exit 1
  }
}

# DESIGN
# The flat side reads both levels as the flat timing check does. The model side wraps the top's
# timing model in a netlist with the top's own ports, so that both sides name the ports alike.
foreach lib $::env(MODEL_CHECK_LIBS) {
  read_liberty $lib
}
if {$side eq "flat"} {
  read_verilog $::env(MODEL_CHECK_NETLIST)
  link_design -hier s4rx
  read_spef $::env(MODEL_CHECK_TOP_SPEF)
  foreach instance $::env(MODEL_CHECK_BLOCK_INSTANCES) {
    read_spef -path $instance $::env(MODEL_CHECK_BLOCK_SPEF)
  }

  # Every net with a load must have wires.
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  set missing 0
  foreach line [split $listing \n] {
    if {![regexp {^ (\S+)$} $line -> name] || [get_ports -quiet $name] ne ""} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr missing }
  }
  if {$missing} {
    puts "$missing loaded nets have no parasitics"
    exit 1
  }
} else {
  set source [open $::env(MODEL_CHECK_NETLIST)]
  set declarations {}
  set names {}
  set inside 0
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*module\s+(\S+)} $line -> module]} { set inside [expr {$module eq "s4rx"}] }
    if {!$inside} continue
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    }
    if {[regexp {^\s*endmodule} $line]} break
  }
  close $source
  if {![llength $names]} {
    puts "$::env(MODEL_CHECK_NETLIST) has no module s4rx with ports"
    exit 1
  }
  set wrapper $::env(MODEL_CHECK_DIR)/model_wrapper_$corner.v
  set output [open $wrapper w]
  puts $output "module s4rx_wrapper ([join $names {, }]);"
  puts $output [join $declarations \n]
  puts $output "  s4rx u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design s4rx_wrapper
}

# CONSTRAINTS
# Every budget is zero, so each port's slack gives the boundary figure itself. Both sides get the
# same derates, as the chip would apply them.
create_clock -name core_clk -period 8.474 [get_ports core_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load 0.015 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_false_path -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -from [get_clocks fab_clk] -to [get_clocks core_clk]

set interfaces [dict create \
  phy    [list core_clk [get_ports {phy*}]] \
  status [list core_clk [get_ports {fs*_stat*}]] \
  np     [list core_clk [get_ports {np*}]] \
  ahb    [list fab_clk [get_ports {ahb_*}]]]
dict for {interface entry} $interfaces {
  lassign $entry clock ports
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# PORT SLACKS
set output [open $::env(MODEL_CHECK_DIR)/model_check_${side}_$corner.txt w]
puts $output "# $side $corner"
dict for {interface entry} $interfaces {
  lassign $entry clock ports
  foreach port $ports {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $output [format "%s %s %s %s %s" $interface [get_full_name $port] [get_property $port direction] $setup $hold]
  }
}
close $output
report_checks -path_delay min_max -group_path_count 2 -digits 3
