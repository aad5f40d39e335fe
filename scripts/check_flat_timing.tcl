source scripts/check_flat_load.tcl

proc worst {paths} {
  set slacks [lmap path $paths { get_property $path slack }]
  if {![llength $slacks]} { return "" }
  return [tcl::mathfunc::min {*}$slacks]
}

# Setup at the slow corner, hold at both, in each mode. Times are in ps.
# The top's port budgets count from the mean clock arrival of the
# registers that its own layout sees. Read flat, that mean also takes in
# the slices' registers, so the top's port paths are shown but judged only
# by sign-off. The slice alone is judged on all of its paths.
set judge_ports $alone
set failures 0
set report $::env(CHECK_REPORT)
file delete $report
foreach mode {func shift} {
  load_mode $mode
  check_annotation
  foreach {check corner} {max slow min slow min fast} {
    set kind [dict get {max setup min hold} $check]
    set scope [list -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack]
    set internal [worst [find_timing_paths -from [all_registers] -to [all_registers] {*}$scope]]
    if {$internal eq ""} {
      puts "FLAT TIMING FAIL: no register-to-register $kind path at $corner in $mode"
      exit 1
    }
    set ports [worst [concat [find_timing_paths -from [all_inputs] {*}$scope] [find_timing_paths -to [all_outputs] {*}$scope]]]
    if {$ports eq ""} { set ports NaN }

    set judged [expr {$judge_ports ? min($internal, $ports) : $internal}]
    set verdict [expr {$judged >= 0.0 ? "PASS" : "FAIL"}]
    if {$judged < 0.0} { incr failures }
    puts [format "%-4s %-5s %-6s %-5s registers %8.1f ps  ports %8.1f ps%s" $verdict $kind $mode $corner $internal \
      $ports [expr {$judge_ports ? "" : " (not judged here)"}]]

    set out [open $report a]
    puts $out "mode $mode corner $corner $kind: registers $internal ps, ports $ports ps"
    close $out
    report_checks -from [all_registers] -to [all_registers] {*}$scope -group_path_count 3 -fields {slew cap} -digits 1 >> $report
  }
}

if {$failures} {
  puts "FLAT TIMING FAIL: $failures of 6 checks of $flat_top miss, paths in $report"
  exit 1
}
puts "FLAT TIMING PASS: setup and hold of $flat_top met in both modes, paths in $report"
