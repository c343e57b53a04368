set problems {}
set notes {}

proc fail {message} {
  puts stderr "idle power: $message"
  exit 1
}

proc problem {message} {
  lappend ::problems $message
}

# DESIGN
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  if {![file readable $netlist]} {
    fail "$netlist can't be read"
  }
  read_verilog $netlist
}

# A block's SPEF is read at its instance, which needs the hierarchy kept.
if {[string first = $::env(POWER_SPEF)] >= 0} {
  link_design -hier $::env(POWER_TOP)
} else {
  link_design $::env(POWER_TOP)
}
read_sdc $::env(POWER_SDC)

# PARASITICS
# Each entry is a SPEF file, or an instance and the SPEF of the block placed there.
foreach entry $::env(POWER_SPEF) {
  set parts [split $entry =]
  set spef [lindex $parts end]
  if {![file readable $spef]} {
    fail "$spef can't be read"
  }
  if {[llength $parts] == 2} {
    read_spef -path [lindex $parts 0] $spef
  } else {
    read_spef $spef
  }
}

# BENCH LOG
# The window comes from the run's own figures. A bench failure inside the window makes its activity
# worthless. One after it is only noted.
proc bench_window {log start_name end_name} {
  if {![file readable $log]} {
    fail "$log can't be read"
  }
  set file [open $log]
  set text [read $file]
  close $file
  foreach name [list $start_name $end_name] {
    if {![regexp -line "^FIGURE $name (\[0-9.\]+)\$" $text -> value($name)]} {
      fail "$log has no figure $name"
    }
  }
  set start $value($start_name)
  set end $value($end_name)
  set later {}
  foreach {line time} [regexp -all -inline -line {^BENCH FAIL ([0-9.]+) ns:.*$} $text] {
    if {$time <= $end} {
      problem "[file tail $log]: $line"
    } else {
      lappend later $line
    }
  }
  if {[llength $later] > 0} {
    lappend ::notes "[file tail $log] has [llength $later] bench failures after the window, the first: [lindex $later 0]"
  }
  if {![regexp -line {^BENCH (PASS|FAIL)} $text]} {
    fail "$log has no bench verdict"
  }
  return [list $start $end]
}

# ACTIVITY
# Nets of the design's instance and of the instances below it, keyed by their names in the design.
set scope [split $::env(POWER_SCOPE) /]

proc read_activity {saif} {
  global scope
  if {![file readable $saif]} {
    fail "$saif can't be read"
  }
  set file [open $saif]
  set duration ""
  set timescale ""
  set open {}
  set nets [dict create]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?} $line -> name t0 t1 tx tc]} {
      set path [lmap item $open { if {[lindex $item 0] ne "INSTANCE"} continue; lindex $item 1 }]
      if {[lrange $path 0 [llength $scope]-1] ne $scope} continue
      set name [join [concat [lrange $path [llength $scope] end] [list [string map {\\ {}} $name]]] /]
      dict set nets $name [list $t0 $t1 $tx [expr {$tc eq "" ? 0 : $tc}]]
      continue
    }
    if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} continue
    if {[regexp {^\(TIMESCALE (\d+) ?(\w+)\)$} $line -> number unit]} {
      set timescale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\(INSTANCE (?:"[^"]*" )?(\S+)$} $line -> name]} {
      lappend open [list INSTANCE [string map {\\ {}} $name]]
    } elseif {[regexp {^\((\w+)$} $line -> kind]} {
      lappend open $kind
    } elseif {$line eq ")"} {
      set open [lrange $open 0 end-1]
    }
  }
  close $file
  if {$duration eq "" || $timescale eq ""} {
    fail "$saif has no duration or time scale"
  }
  if {[dict size $nets] == 0} {
    fail "$saif has no net under [join $scope /]"
  }
  return [list [expr {$duration * $timescale}] $nets]
}

# CHECKS ON THE ACTIVITY
# Every clock port must toggle at its constrained period over the whole window, within 1%.
proc check_clocks {run duration nets} {
  set toggles {}
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set expected [expr {2.0 * $duration / $period}]
      if {![dict exists $nets $name]} {
        problem "$run: the activity has no clock $name"
        continue
      }
      set count [lindex [dict get $nets $name] 3]
      lappend toggles "$name $count"
      if {abs($count - $expected) > 0.01 * $expected} {
        problem "$run: $name toggles $count times in the window, [format %.0f $expected] are due at [format %.3f $period] ns"
      }
    }
  }
  return [join $toggles ", "]
}

# The idle run must hold the listed inputs at their idle level for the whole window.
proc check_idle {run nets} {
  foreach {level names} [list 0 $::env(POWER_IDLE_LOW) 1 $::env(POWER_IDLE_HIGH)] {
    foreach name $names {
      if {![dict exists $nets $name]} {
        problem "$run: the activity has no net $name"
        continue
      }
      lassign [dict get $nets $name] t0 t1 tx
      if {$tx != 0 || ($level ? $t0 : $t1) != 0} {
        problem "$run: $name leaves $level (T0 $t0, T1 $t1, TX $tx)"
      }
    }
  }
}

# ANNOTATION
# Every pin on a net gets the net's toggle density and duty. A port whose net has another name is
# skipped, since the dump has that net under its own name as well. A block pin whose net has
# another name is found through the pin. The timer takes clock nets from the clock and the gates'
# enables instead, so a dump with stopped clocks still gives full clock power, and only check_clocks
# rejects it.
proc annotate {duration nets} {
  set missing {}
  dict for {name values} $nets {
    lassign $values t0 t1 tx count
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      if {[get_ports -quiet $name] ne ""} continue
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      }
    }
    if {$net eq ""} {
      lappend missing $name
      continue
    }
    set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
    if {[llength $pins] == 0} continue
    set_power_activity -pins $pins -density [expr {$count / $duration}] -duty [expr {double($t1) / ($t0 + $t1 + $tx)}]
  }
  return $missing
}

proc annotated_share {file} {
  report_activity_annotation > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set total 0
  set unannotated 0
  foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $text] {
    incr total $count
    if {$origin eq "unannotated"} {
      set unannotated $count
    }
  }
  if {$total == 0} {
    fail "$file has no pin counts"
  }
  return [expr {1.0 - double($unannotated) / $total}]
}

# POWER
# Groups of report_power in watts. Standard cells are the total less macros and pads.
proc power_groups {file} {
  report_power -digits 5 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set groups [dict create]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      fail "$file has no line for $group"
    }
    dict set groups $group $total
  }
  dict set groups Cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  return $groups
}

# RUNS
set out_dir $::env(POWER_DIR)
set runs {}
foreach {run setting} [list workload $::env(POWER_WORKLOAD) idle $::env(POWER_IDLE)] {
  lassign $setting log saif start_name end_name
  lassign [bench_window $log $start_name $end_name] start end
  lassign [read_activity $saif] duration nets
  if {abs($duration - ($end - $start)) > max(1.0, 0.001 * ($end - $start))} {
    problem "$run: the activity covers [format %.1f $duration] ns, the window [format %.1f [expr {$end - $start}]] ns"
  }
  set toggles [check_clocks $run $duration $nets]
  if {$run eq "idle"} {
    check_idle $run $nets
  }
  set missing [annotate $duration $nets]
  if {[llength $missing] > 0} {
    problem "$run: [llength $missing] nets of the activity are not in the design, such as [lrange $missing 0 2]"
  }
  set share [annotated_share $out_dir/${run}_annotation.rpt]
  if {$share < 0.95} {
    problem "$run: only [format %.1f [expr {100 * $share}]]% of the pins have activity"
  }
  set groups [power_groups $out_dir/${run}_power.rpt]
  # Each leaf cell's power, for scripts/power_breakdown.py.
  report_power -instances [get_cells -hierarchical * -filter "is_hierarchical == 0"] -digits 6 \
    > $out_dir/${run}_cells.rpt
  dict set runs $run [list $start $end $toggles $share $groups]
}

# RESULT
set limit $::env(POWER_LIMIT)
set workload_cells [dict get [lindex [dict get $runs workload] 4] Cells]
set idle_cells [dict get [lindex [dict get $runs idle] 4] Cells]
if {$workload_cells <= 0} {
  fail "the workload shows no standard-cell power"
}
set ratio [expr {$idle_cells / $workload_cells}]
set lines {}
lappend lines "level: $::env(POWER_LEVEL)"
lappend lines "netlists: $::env(POWER_NETLISTS)"
lappend lines "parasitics: $::env(POWER_SPEF)"
lappend lines "libraries: $::env(POWER_LIBS)"
lappend lines [format "%-9s %-20s %-28s %-9s %10s %10s %10s %10s %12s" run "window (ns)" "clock toggles" annotated \
  "cells (mW)" sequential combin. clock "macro (out)"]
dict for {run values} $runs {
  lassign $values start end toggles share groups
  set mw [lmap group {Cells Sequential Combinational Clock Macro} { format %.3f [expr {1e3 * [dict get $groups $group]}] }]
  lappend lines [format "%-9s %-20s %-28s %-9s %10s %10s %10s %10s %12s" $run "$start to $end" $toggles \
    [format %.1f%% [expr {100 * $share}]] {*}$mw]
}
lappend lines "estimated: clock nets from the clock periods and the gates' enables, no glitches, macros left out"
lappend lines [format "idle over workload of %s: %.1f%% of standard-cell power, limit %.0f%%" $::env(POWER_TOP) \
  [expr {100 * $ratio}] [expr {100 * $limit}]]
if {$ratio > $limit} {
  problem [format "idle power is %.1f%% of the workload's, over %.0f%%" [expr {100 * $ratio}] [expr {100 * $limit}]]
}
set lines [concat $lines [lmap note $notes { string cat "note: " $note }] \
  [lmap problem $problems { string cat "FAIL " $problem }]]
if {[llength $problems] == 0} {
  lappend lines "IDLE POWER PASS"
}
set file [open $out_dir/idle_power.rpt w]
puts $file [join $lines \n]
close $file
exit [expr {[llength $problems] > 0}]
