source scripts/check_flat_load.tcl
load_mode func

set skew_limit 100.0
set insertion_limit 595.0
set insertion_clock core_clk

# Every clock is redefined with a long period, so that an arrival caused
# by the falling source edge (through an inverted branch) is told from one
# caused by the rising edge by time alone. Latencies do not depend on it.
set half_period 500000.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [get_property $clock sources]
  create_clock -name $name -period [expr {2.0 * $half_period}] $source
}
set_propagated_clock [all_clocks]

# LATENCIES
# The late arrival at each register's clock pin, on one derate, so that
# the spread is not widened by the early and late derates.
array set latest {}
array set earliest {}
set counted 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival]} { continue }
  if {$arrival >= $half_period} { set arrival [expr {$arrival - $half_period}] }
  set name [get_full_name $pin]
  foreach clock [get_property $pin clocks] {
    set domain [get_name $clock]
    if {![info exists latest($domain)] || $arrival > [lindex $latest($domain) 0]} {
      set latest($domain) [list $arrival $name]
    }
    if {![info exists earliest($domain)] || $arrival < [lindex $earliest($domain) 0]} {
      set earliest($domain) [list $arrival $name]
    }
    dict incr counts $domain
  }
  incr counted
}

set failures 0
foreach clock [all_clocks] {
  set domain [get_name $clock]
  if {![info exists latest($domain)]} {
    puts "CLOCK TREE FAIL: no register clock pin of $domain has an arrival"
    exit 1
  }
  lassign $latest($domain) late late_pin
  lassign $earliest($domain) early early_pin
  set skew [expr {$late - $early}]
  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$skew > $skew_limit} { incr failures }
  puts [format "%-4s skew %-8s %6.1f ps over %6d pins (limit %.0f), from %.1f at %s to %.1f at %s" \
    $verdict $domain $skew [dict get $counts $domain] $skew_limit $early $early_pin $late $late_pin]
}

lassign $latest($insertion_clock) late late_pin
set verdict [expr {$late <= $insertion_limit ? "PASS" : "FAIL"}]
if {$late > $insertion_limit} { incr failures }
puts [format "%-4s insertion %s %.1f ps at %s (limit %.0f)" $verdict $insertion_clock $late $late_pin $insertion_limit]

if {$failures} {
  puts "CLOCK TREE FAIL: $failures limits missed in $flat_top, $counted register clock pins at $corners"
  exit 1
}
puts "CLOCK TREE PASS: skew and insertion delay of $flat_top within limits, $counted register clock pins at $corners"
