package require json

set limit 3.0                      ;# percent of the supply, partition and top together

if {$argc != 2} {
  puts "usage: check_ir_sum.tcl PARTITION_REPORT TOP_REPORT"
  exit 1
}

# Static drop of each rail in one sign-off report, from the items of its ir check.
proc rail_drops {path} {
  if {![file readable $path]} {
    puts "$path is missing"
    exit 1
  }
  set file [open $path]
  set report [json::json2dict [read $file]]
  close $file
  if {![dict exists $report checks ir status] || [dict get $report checks ir status] ni {pass fail}} {
    puts "$path has no ir result"
    exit 1
  }
  if {![dict exists $report checks ir figures ir_drop_pct value]} {
    puts "$path has no ir_drop_pct"
    exit 1
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(\S+)$} $name -> rail]} continue
    if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> percent] || ![string is double -strict $percent]} {
      puts "$path: cannot read the drop of $rail from '[dict get $item text]'"
      exit 1
    }
    dict set drops $rail $percent
  }
  if {![dict size $drops]} {
    puts "$path lists no rail"
    exit 1
  }
  set worst [tcl::mathfunc::max {*}[dict values $drops]]
  if {abs($worst - [dict get $report checks ir figures ir_drop_pct value]) > 1e-3} {
    puts "$path: the rails' worst drop $worst % differs from its ir_drop_pct"
    exit 1
  }
  list [dict get $report name] $drops
}

lassign [rail_drops [lindex $argv 0]] partition partition_drops
lassign [rail_drops [lindex $argv 1]] top top_drops
set rails [lsort -unique [concat [dict keys $partition_drops] [dict keys $top_drops]]]

puts [format "%-8s %12s %12s %10s" rail $partition $top sum]
set failures 0
foreach rail $rails {
  foreach level {partition top} {
    if {![dict exists [set ${level}_drops] $rail]} {
      puts "the $level report has no drop for $rail"
      exit 1
    }
  }
  set lower [dict get $partition_drops $rail]
  set upper [dict get $top_drops $rail]
  set sum [expr {$lower + $upper}]
  set ok [expr {$sum <= $limit}]
  if {!$ok} { incr failures }
  puts [format "%-8s %11.3f%% %11.3f%% %9.3f%%  %s" $rail $lower $upper $sum [expr {$ok ? "pass" : "FAIL"}]]
}
puts [format "ir_sum   %-5s worst rail at most %.1f%% of the supply" [expr {$failures ? "FAIL" : "pass"}] $limit]
exit [expr {$failures ? 1 : 0}]
