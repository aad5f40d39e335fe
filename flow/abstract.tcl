source flow/setup.tcl

# One corner a session, since with several corners loaded every view takes
# the slow clock-to-output, which hides hold misses at the top.
if {[llength $corners] != 1} { error "write one corner a session (CORNERS=slow, fast or typical), not '$corners'" }
set corner [lindex $corners 0]

set source_stage 7_finish
if {[info exists ::env(ABSTRACT_SOURCE)]} { set source_stage $::env(ABSTRACT_SOURCE) }
set routed [expr {$source_stage in {6_route 7_finish}}]

# The slice's views feed the top. The top's own are its hand-off views.
set view_dir [dict get [list slice $slice_views engine $build/views] $level]
if {[info exists ::env(VIEW_DIR)]} { set view_dir $::env(VIEW_DIR) }
file mkdir $view_dir

# WHAT THIS SESSION WRITES
# The timing and LEF views are the function mode's. A session in shift mode
# writes only that mode's constraints, and the constraints of each mode are
# written at the slow corner.
#
# The function mode's constraints depend on the part's core_clk period, so
# a session with VIEW_CONSTRAINTS_ONLY = 1 writes them alone, once for each
# part, named by the part. The timing model and the LEF do not depend on the
# period, and the shift mode's period is the same in both parts.
set mode $::SIGNOFF_MODE
set constraints_only [expr {[info exists ::env(VIEW_CONSTRAINTS_ONLY)] && $::env(VIEW_CONSTRAINTS_ONLY)}]
set write_model [expr {$mode eq "func" && !$constraints_only}]
set write_constraints [expr {$corner eq "slow" && ($mode eq "shift" || $constraints_only)}]
if {!$write_model && !$write_constraints} {
  error "a $mode session at $corner writes nothing: constraints are written at the slow corner (CORNERS=slow)"
}
set part_names {888.8 1125mhz 833.3 1200mhz}
if {$mode eq "shift"} {
  set constraints_name ${block}_shift.sdc
} elseif {[dict exists $part_names $::env(CORE_PERIOD_PS)]} {
  set constraints_name ${block}_func_[dict get $part_names $::env(CORE_PERIOD_PS)].sdc
} else {
  error "CORE_PERIOD_PS is '$::env(CORE_PERIOD_PS)', the period of neither part (888.8 or 833.3 ps)"
}

# CONSTRAINTS
# The model is written from the SDC less its set_driving_cell lines, because
# the model would count the input driver into every arc, the clock pin's too.
set full_sdc $sdc_file
set model_sdc $view_dir/${block}_${corner}_model.sdc
set input [open $full_sdc]
set output [open $model_sdc w]
set dropped 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
if {$dropped == 0} { error "$full_sdc has no set_driving_cell line to leave out: check the views' constraints" }
set sdc_file $model_sdc

# The port budgets follow the clock tree, so the SDC is read as after it.
set ::clock_tree_built 1
load_stage $build/$source_stage.odb
set_propagated_clock [all_clocks]

if {$routed} {
  define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $view_dir/${block}_$corner.spef
  read_spef $view_dir/${block}_$corner.spef
} else {
  estimate_parasitics -placement
}

# Port budgets count from the mean clock arrival, which moves with the
# extracted clock wires, so the constraints are read again.
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# VIEWS
if {$write_model} {
  write_timing_model -library_name ${block}_$corner $view_dir/${block}_$corner.lib
}

# The LEF is the same at every corner and is written with the slow one.
if {$write_model && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
}

# HAND-OFF CONSTRAINTS
# The whole SDC, driving cells included, written out so that it needs
# neither the mode switch nor the arrival helper that it sources.
if {$write_constraints} {
  read_sdc $full_sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $view_dir/$constraints_name
}
