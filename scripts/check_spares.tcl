source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
source scripts/spares_audit.tcl

set db_file $build/7_finish.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
}
if {![file exists $db_file]} {
  puts "SPARES FAIL: no final database at $db_file"
  exit 1
}
read_db $db_file

# COUNTS BY REGION AND TYPE
set plan_level [spares_plan_level $block]
lassign [spares_audit $plan_level all] problems found
set by_type [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp "^${spare_prefix}.*_\\d+_(\[a-z0-9\]+)_\\d+$" [$inst getName] -> type]} {
    dict incr by_type "$type [[$inst getMaster] getName]"
  }
}
set total 0
dict for {region count} $found {
  puts [format "region %-14s %4d" $region $count]
  incr total $count
}
dict for {type count} $by_type {
  puts [format "type   %-30s %4d" $type $count]
}

# VERDICT
set planned [llength [spares_planned $plan_level]]
foreach problem [lrange $problems 0 19] { puts "fault: $problem" }
if {[llength $problems]} {
  puts "SPARES FAIL: [llength $problems] faults, $total of $planned planned spares intact in $block on $db_file"
  exit 1
}
puts "SPARES PASS: $total of $planned planned spares in $block, each with its master, inputs tied, outputs open and dont_touch, on $db_file"
exit 0
