# CLOCK ARRIVALS
# Arrival of a clock's rising edge at a pin, midway between early and late, as the port budgets count it.
proc clock_arrival {scene pin {clock core_clk}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc instances_of {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend names [$inst getName] }
  }
  return $names
}

proc partition_names {} { instances_of s4rx_port }
proc ram_names {} { instances_of RM_IHPSG13_2P_512x32_c2_bm_bist }

# Clock pins of the top's own registers on one clock, macros and partitions left out.
proc register_clock_pins {{clock core_clk}} {
  set macros [concat [partition_names] [ram_names]]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macros} { lappend pins $pin }
  }
  return $pins
}

# RAM clock pins that core_clk reaches; the BIST clocks are tied off.
proc ram_clock_pins {name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock == true"] {
    if {[clock_arrival slow $pin] ne ""} { lappend pins $pin }
  }
  return $pins
}

# PARTITION INSERTION
# The partition's timing view gives the earliest and latest arrival inside it, behind its clock pin, as
# tables over the slew at that pin. The rising tables are read once for each corner's view.
proc partition_tree_tables {scene} {
  global partition_tree_cache
  if {[info exists partition_tree_cache($scene)]} { return $partition_tree_cache($scene) }
  set file ""
  foreach library [get_libs *] {
    if {[string match s4rx_port_$scene* [get_name $library]]} { set file [get_property $library filename] }
  }
  if {$file eq ""} { error "no timing view of s4rx_port for the $scene corner" }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set clock_pin [string range $text [string first {pin("core_clk")} $text] end]
  set tables {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\{\\s*values\\(\"(\[^\"\]+)\"" \
        $clock_pin -> template values]} {
      error "$file has no ${kind}_clock_tree_path on core_clk"
    }
    regexp "lu_table_template\\($template\\)\\s*\{\[^\}\]*index_1\\(\"(\[^\"\]+)\"" $text -> index
    dict set tables $kind [list [split $index ,] [split $values ,]]
  }
  set partition_tree_cache($scene) $tables
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 1} {$i < $last && $x > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Earliest and latest register arrival inside a partition: the arrival at its clock pin plus the view's
# tables at the pin's slew. The slow corner takes the largest slew, the fast one the smallest.
proc partition_arrivals {scene name} {
  set pin [get_pins $name/core_clk]
  set at_pin [clock_arrival $scene $pin]
  set slew [get_property $pin [expr {$scene eq "fast" ? "slew_min_rise" : "slew_max_rise"}]]
  set tables [partition_tree_tables $scene]
  list $at_pin $slew [expr {$at_pin + [interpolate [dict get $tables min] $slew]}] \
    [expr {$at_pin + [interpolate [dict get $tables max] $slew]}]
}

# Spread of core_clk over every sink of both levels: the top's registers, the RAMs and the registers
# inside the partitions. Returns a dict of figures in ns.
proc core_clock_spread {scene} {
  set times [lmap pin [register_clock_pins] { clock_arrival $scene $pin }]
  set figures [dict create registers [llength $times] register_mean [mean $times] \
    register_low [tcl::mathfunc::min {*}$times] register_high [tcl::mathfunc::max {*}$times]]
  set low [dict get $figures register_low]
  set high [dict get $figures register_high]
  foreach name [ram_names] {
    foreach pin [ram_clock_pins $name] {
      set time [clock_arrival $scene $pin]
      dict lappend figures rams [list [get_full_name $pin] $time]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
  }
  foreach name [partition_names] {
    lassign [partition_arrivals $scene $name] at_pin slew earliest latest
    dict lappend figures partitions [list $name $at_pin $slew $earliest $latest]
    set low [expr {min($low, $earliest)}]
    set high [expr {max($high, $latest)}]
  }
  dict set figures low $low
  dict set figures high $high
  dict set figures spread [expr {$high - $low}]
  return $figures
}
