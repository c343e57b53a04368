foreach name {FLAT_TOP FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF
              FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF FLAT_BLOCK_INSTANCES FLAT_STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$name is not set"
    exit 1
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF)] {
  if {![file readable $file]} {
    puts "$file is missing"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stage $::env(FLAT_STAGE)
puts "flat timing of $::env(FLAT_TOP), mode $mode, corner $corner, top $stage"
puts "top:   $::env(FLAT_TOP_NETLIST)\n       $::env(FLAT_TOP_SPEF)"
puts "block: $::env(FLAT_BLOCK_NETLIST)\n       $::env(FLAT_BLOCK_SPEF)\n       as $::env(FLAT_BLOCK_INSTANCES)\n"

# DESIGN
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::env(FLAT_BLOCK_INSTANCES) {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, so the wires are read before the
# constraints and again after them, because a load set after the parasitics is timed wrongly.
read_parasitics
if {$stage eq "routed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# ANNOTATION
# Every net with a load must have wires, apart from the constant nets of tie cells.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $listing \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "cannot find the unannotated driver $name"
      exit 1
    }
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
puts "unannotated_loaded_nets [llength $missing] [lrange $missing 0 4]"

# UNTIMED PATHS
# A register without a clock or an endpoint without a constraint would drop out of the slack.
# An input port that drives no cell is no endpoint of any path: the timer lists it as unconstrained,
# and it is set apart here as unread. Every other warning, and every other name, counts.
proc unread_input {name} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $port]
  return [expr {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]] == 0}]
}

with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
set untimed 0
set unread {}
set kept {}
set block {}
foreach line [split [string trim $text] \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set block unconstrained
    continue
  }
  if {[regexp {^Warning: } $line]} {
    incr untimed
    set block other
    lappend kept $line
    continue
  }
  if {$block eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {[unread_input $name]} {
      lappend unread $name
    } else {
      incr untimed
      lappend kept "unconstrained endpoint $name"
    }
    continue
  }
  if {[string trim $line] eq ""} continue
  if {$block eq "other"} {
    lappend kept $line
    continue
  }
  puts "check_setup gave a line that is not understood: $line"
  exit 1
}
puts "unread_inputs [llength $unread] [lsort $unread]"
puts "check_setup_warnings $untimed"
if {$untimed} {
  puts [join $kept \n]
}

# SLACK
with_output_to_variable text { report_worst_slack -max -digits 4 }
regexp {worst slack max (\S+)} $text -> setup
with_output_to_variable text { report_worst_slack -min -digits 4 }
regexp {worst slack min (\S+)} $text -> hold
with_output_to_variable text { report_tns -max -digits 4 }
regexp {tns max (\S+)} $text -> setup_tns
with_output_to_variable text { report_tns -min -digits 4 }
regexp {tns min (\S+)} $text -> hold_tns
foreach figure {setup hold setup_tns hold_tns} {
  if {![info exists $figure] || ![string is double -strict [set $figure]]} {
    puts "the timer gave no $figure figure"
    exit 1
  }
}
puts "setup_slack_ns $setup"
puts "setup_tns_ns $setup_tns"
puts "hold_slack_ns $hold"
puts "hold_tns_ns $hold_tns"
puts ""

report_checks -path_delay max -format end -group_path_count 10 -digits 3
report_checks -path_delay min -format end -group_path_count 10 -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3

# CLOCK LATENCY
# The rising edge's arrival at the clock pin of every core_clk register and SRAM of both
# levels, early and late, for the clock tree check.
if {[info exists ::env(FLAT_LATENCY)]} {
  set file [open $::env(FLAT_LATENCY) w]
  puts $file "# $::env(FLAT_TOP) $mode $corner, top $stage"
  set instances [join $::env(FLAT_BLOCK_INSTANCES) |]
  foreach pin [all_registers -clock_pins -rise_clock core_clk] {
    set name [get_full_name $pin]
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts "no core_clk arrival at $name"
      exit 1
    }
    set level top
    regexp "^($instances)/" $name -> level
    set kind [expr {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] ? "sram" : "register"}]
    puts $file "$name $level $kind $early $late"
  }
  close $file
}

set failures {}
if {[llength $missing]} { lappend failures "[llength $missing] loaded nets have no parasitics" }
if {$untimed} { lappend failures "check_setup gave $untimed warnings" }
if {$setup < 0} { lappend failures "setup slack $setup ns" }
if {$hold < 0} { lappend failures "hold slack $hold ns" }
if {$stage ne "routed"} { lappend failures "the top is $stage, not routed" }
if {[llength $failures]} {
  puts "FAIL $mode $corner: [join $failures {, }]"
  exit 1
}
puts "pass $mode $corner"
