set sources [lassign $argv top work netlist hints]

proc fail {message} {
  puts stderr "equivalence of [lindex $::argv 0]: $message"
  exit 1
}

foreach tool [list $::env(SYNTH_EXE) $::env(EQUIV_EXE)] {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}

# INPUTS
# eqcheck refuses a path through a symbolic link and inputs in its own folder. It runs in the
# resolved work folder, with every input copied into in/ below it.
set netlist [file normalize $netlist]
set hints [expr {$hints eq "" ? "" : [file normalize $hints]}]
set sources [lmap source $sources { file normalize $source }]
set libraries [lmap library $::env(EQUIV_LIBS) { file normalize $library }]
foreach file [concat $netlist $sources $libraries] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
file mkdir $work
set work [exec realpath $work]
foreach old {in job.yaml ref.log run.log eqcheck.log report.json verdict.txt} {
  file delete -force $work/$old
}
file mkdir $work/in
cd $work

set job_libraries {}
foreach library $libraries {
  file copy $library in/
  lappend job_libraries in/[file tail $library]
}
file copy $netlist in/net.v
set job_hints {}
if {$hints ne "" && [file isdirectory $hints]} {
  file copy $hints in/hints
  lappend job_hints in/hints
}

# REFERENCE
set command [list $::env(SYNTH_EXE) ref --top $top -o in/ref.v --findings in/ref.findings \
  --threads $::env(EQUIV_THREADS)]
foreach library $job_libraries {
  lappend command --lib $library
}
foreach port $::env(EQUIV_REMOVE) {
  lappend command --remove-port $port
}
if {[catch {exec {*}$command {*}$sources >& ref.log}]} {
  puts stderr [exec tail -20 ref.log]
  fail "the reference could not be written, see $work/ref.log"
}
if {![file isfile in/ref.v] || ![file isfile in/ref.v.boxes]} {
  fail "the reference or its boxes are missing"
}

# An x, an undriven net or a case that the RTL leaves open may take any value in the reference.
set golden_x free
set file [open in/ref.findings]
foreach line [split [read $file] \n] {
  switch -- [lindex [split $line] 0] {
    stop { fail "the reference was refused: $line" }
    x - undriven - full_case - parallel_case { set golden_x dont_care }
  }
}
close $file

# JOB
proc quoted {names} {
  join [lmap name $names { string cat ' $name ' }] {, }
}
set constants [lmap hold $::env(EQUIV_HOLD) { string map {= {: }} $hold }]
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[quoted $job_libraries]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[quoted $::env(EQUIV_CLOCKS)]\]"
if {[llength $::env(EQUIV_CLOCKS)] > 1} {
  puts $job "control_rule: off"
}
if {[llength $constants]} {
  puts $job "constants: {[join $constants {, }]}"
}
if {[llength $job_hints]} {
  puts $job "hints: \[[quoted $job_hints]\]"
}
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_BUDGET)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# PROOF
# Only exit 0 is a proof. Exit 2 (no answer) can hide a real difference.
set code 0
if {[catch {exec $::env(EQUIV_EXE) --config job.yaml >& run.log} result options]} {
  set error [dict get $options -errorcode]
  set code [expr {[lindex $error 0] eq "CHILDSTATUS" ? [lindex $error 2] : 5}]
}
set file [open run.log]
set log [read $file]
close $file
set verdict ""
regexp {Verdict:[^\n]*} $log verdict
set file [open verdict.txt w]
puts $file "exit $code: $verdict"
close $file
puts "exit $code: $verdict"
if {$code != 0} {
  puts [join [lsearch -all -inline -regexp [split $log \n] {Found difference|diagnosis:}] \n]
  fail "no proof (exit $code), see $work/run.log"
}
if {![file isfile report.json] || ![regexp {Verdict: EQUIVALENT} $verdict]} {
  fail "exit 0 without a verdict or report.json, see $work/run.log"
}
