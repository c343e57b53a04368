set limit 0.05                     ;# ns between the model and flat timing at any port

if {$argc < 2 || $argc % 2} {
  puts "usage: model_compare.tcl FLAT MODEL \[FLAT MODEL ...\]"
  exit 1
}

# A port without a path (an unread input) has an infinite slack on both sides.
proc timed {value} {
  expr {[string is double -strict $value] && abs(double($value)) < 1e30}
}

proc slacks {path} {
  if {![file readable $path]} {
    puts "$path is missing"
    exit 1
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set found {}
  foreach line [lrange $lines 1 end] {
    lassign $line interface port direction setup hold
    dict set found $port [list $interface $direction $setup $hold]
  }
  return [list [lindex $lines 0] $found]
}

# The difference is the model's slack less the flat slack, so a positive figure means the model is
# the more optimistic of the two.
set failures 0
puts [format "%-6s %-10s %-7s %6s %9s %-20s %9s %-20s" corner interface side ports "setup ns" "at" "hold ns" "at"]
foreach {flat_path model_path} $argv {
  lassign [slacks $flat_path] flat_head flat
  lassign [slacks $model_path] model_head model
  set corner [lindex $flat_head end]
  if {[lindex $model_head end] ne $corner} {
    puts "$flat_path and $model_path are of different corners"
    exit 1
  }
  set groups {}
  dict for {port entry} $flat {
    lassign $entry interface direction setup hold
    if {![dict exists $model $port]} {
      puts "$port is in flat timing and not in the model"
      incr failures
      continue
    }
    lassign [dict get $model $port] - - model_setup model_hold
    foreach kind {setup hold} flat_value [list $setup $hold] model_value [list $model_setup $model_hold] {
      if {![timed $flat_value] || ![timed $model_value]} {
        if {$flat_value ne $model_value} {
          puts "$port $kind: flat $flat_value, model $model_value"
          incr failures
        }
        continue
      }
      set difference [expr {$model_value - $flat_value}]
      set key [list $interface $direction $kind]
      if {![dict exists $groups $key] || abs($difference) > abs([lindex [dict get $groups $key] 0])} {
        dict set groups $key [list $difference $port]
      }
      if {abs($difference) > $limit} { incr failures }
    }
    dict lappend counts [list $interface $direction] $port
  }
  if {[dict size $model] != [dict size $flat]} {
    puts "the model has [dict size $model] ports of these interfaces and flat timing [dict size $flat]"
    incr failures
  }
  foreach interface {phy status np ahb} {
    foreach direction {input output} {
      if {![dict exists $groups [list $interface $direction setup]]} continue
      lassign [dict get $groups [list $interface $direction setup]] setup setup_port
      lassign [dict get $groups [list $interface $direction hold]] hold hold_port
      set ports [llength [lsort -unique [dict get $counts [list $interface $direction]]]]
      puts [format "%-6s %-10s %-7s %6d %+9.3f %-20s %+9.3f %-20s" $corner $interface $direction $ports $setup $setup_port $hold $hold_port]
    }
  }
}
puts ""
if {$failures} {
  puts "FAIL: $failures differences over [format %.2f $limit] ns or ports that do not match"
  exit 1
}
puts [format "pass: the model is within %.2f ns of flat timing at every port" $limit]
