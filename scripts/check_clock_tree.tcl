set skew_limit 0.7                 ;# ns across both levels
set insertion_limit 5.1            ;# ns, to balance with the NP core

if {$argc != 1} {
  puts "usage: check_clock_tree.tcl LATENCY_FILE"
  exit 1
}
set path [lindex $argv 0]
if {![file readable $path]} {
  puts "$path is missing"
  exit 1
}
set file [open $path]
set lines [split [string trim [read $file]] \n]
close $file

# LATENCIES
# Each sink's latency is taken midway between its early and late arrival, which leaves out the
# derates, as the tree's own skew and insertion do.
set heading [lindex $lines 0]
if {![regexp {^# (\S+) (\S+) (\S+), top (\S+)$} $heading -> design mode corner stage]} {
  puts "$path has no heading"
  exit 1
}
set groups {}
set all {}
set latest {}
foreach line [lrange $lines 1 end] {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]] || ![string is double -strict [lindex $line 4]]} {
    puts "cannot read the line: $line"
    exit 1
  }
  lassign $line pin level kind early late
  set latency [expr {($early + $late) / 2}]
  lappend all [list $latency $pin]
  dict lappend groups "$level $kind" $latency
  lappend latest $late
}
if {![llength $all]} {
  puts "$path lists no sinks"
  exit 1
}

puts "core_clk sinks of $design, mode $mode, corner $corner, top $stage"
puts [format "%-18s %8s %10s %10s %10s" group sinks "min ns" "mean ns" "max ns"]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  puts [format "%-18s %8d %10.3f %10.3f %10.3f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set all [lsort -real -index 0 $all]
lassign [lindex $all 0] earliest first
lassign [lindex $all end] last final
set skew [expr {$last - $earliest}]
puts "earliest $first [format %.3f $earliest] ns"
puts "latest   $final [format %.3f $last] ns"
puts [format "latest late arrival, derate included: %.3f ns\n" [tcl::mathfunc::max {*}$latest]]

set failures 0
foreach {name value limit} [list skew $skew $skew_limit insertion $last $insertion_limit] {
  set ok [expr {$value <= $limit}]
  puts [format "%-18s %-5s %.3f ns, at most %.1f ns" clock_$name [expr {$ok ? "pass" : "FAIL"}] $value $limit]
  if {!$ok} { incr failures }
}
if {$corner ne "slow" || $mode ne "func"} {
  puts "the latencies are from mode $mode at the $corner corner, not func at slow"
  incr failures
}
if {$stage ne "routed"} {
  puts "the top is $stage, not routed, so its tree is not built"
  incr failures
}
exit [expr {$failures ? 1 : 0}]
