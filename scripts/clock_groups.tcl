source flow/setup.tcl

# INPUTS
foreach name {STAGE_DB CLOCK_GROUPS} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
if {[llength $corners] != 1} { error "give one corner (CORNERS=slow or fast), not '$corners'" }
set clock_name core_clk
if {[info exists ::env(GROUP_CLOCK)]} { set clock_name $::env(GROUP_CLOCK) }

set ::clock_tree_built 1
read_db $::env(STAGE_DB)
apply_settings
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set chip [ord::get_db_block]

# ARRIVALS
# A register's arrival is the midpoint of its early and late arrival, as
# the port budgets' mean takes it. The slices' clock pins are listed apart,
# without the slices' own trees.
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $::clock_name arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

set registers {}
set slices {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set name [get_full_name [$pin instance]]
  set inst [$chip findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in $::env(STAGE_DB)" }
  lassign [arrival $pin] early late
  if {[[$inst getMaster] isBlock]} {
    lappend slices [list $name $early $late]
  } else {
    lappend registers [list $name $early $late]
  }
}
if {![llength $registers]} { error "no register on $clock_name" }

set total 0.0
foreach item $registers { set total [expr {$total + ([lindex $item 1] + [lindex $item 2]) / 2.0}] }
set mean [expr {$total / [llength $registers]}]
set helper_mean [mean_clock_arrival $clock_name]
if {abs($helper_mean - $mean) > 0.05} {
  error [format "mean of %d registers is %.2f ps, the constraints' helper gives %.2f ps" [llength $registers] $mean $helper_mean]
}
puts [format "CLOCK %s CORNER %s REGISTERS %d MEAN %.1f" $clock_name $corners [llength $registers] $mean]

# GROUPS
# CLOCK_GROUPS holds pairs of a label and an instance pattern.
foreach {label pattern} $::env(CLOCK_GROUPS) {
  set mids {}
  set earlies {}
  set lates {}
  foreach item $registers {
    lassign $item name early late
    if {![string match $pattern $name]} { continue }
    lappend mids [expr {($early + $late) / 2.0}]
    lappend earlies $early
    lappend lates $late
  }
  if {![llength $mids]} { error "group $label: no register matches $pattern" }
  set group_mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  puts [format "GROUP %-12s REGISTERS %5d MEAN %.1f OFFSET %+.1f MIDPOINTS %.1f TO %.1f EARLY %.1f TO %.1f LATE %.1f TO %.1f" \
    $label [llength $mids] $group_mean [expr {$group_mean - $mean}] \
    [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$earlies] \
    [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates]]
}
foreach item [lsort -index 0 -dictionary $slices] {
  lassign $item name early late
  puts [format "SLICE %-10s PIN EARLY %.1f LATE %.1f" $name $early $late]
}

# REFERENCE PIN
# The port budgets count from this pin's arrival.
set reference [at_mean_arrival $clock_name]
set index [lsearch $reference -reference_pin]
if {$index < 0} { error "the constraints' helper gave no reference pin: $reference" }
set pin [lindex $reference [expr {$index + 1}]]
lassign [arrival $pin] early late
puts [format "REFERENCE %s EARLY %.1f LATE %.1f" [get_full_name $pin] $early $late]
