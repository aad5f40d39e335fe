# WORST PATHS BY CLASS
# Writes the worst setup path of each of the PATH_COUNT worst endpoints at
# the slow corner in function mode, as startpoint, endpoint and slack, for
# scripts/path_classes.py to sort into classes. LEVEL = block reads one
# level's STAGE database (placed with estimated wires, or routed with its
# extracted parasitics in SPEF); LEVEL = flat reads the top and every slice
# copy as check-flat-timing does. The period comes from CORE_PERIOD_PS.
set path_level $::env(LEVEL)
set out_file $::env(PATHS_OUT)
set path_count 3000
if {[info exists ::env(PATH_COUNT)]} { set path_count $::env(PATH_COUNT) }

if {$path_level eq "flat"} {
  set ::env(CORNERS) slow
  source scripts/check_flat_load.tcl
  load_mode func
  check_annotation
} elseif {$path_level eq "block"} {
  set ::env(CORNERS) slow
  source flow/setup.tcl
  set ::clock_tree_built [expr {$::env(STAGE) ne "4_place"}]
  load_stage $::env(STAGE_DB)
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
  }
} else {
  error "LEVEL is '$path_level': use block or flat"
}

file mkdir [file dirname $out_file]
set out [open $out_file w]
set clocks [expr {$path_level eq "block" && !$::clock_tree_built ? ", ideal clocks" : ""}]
puts $out "# level $path_level, core_clk period $::env(CORE_PERIOD_PS) ps, slow corner, function mode, setup$clocks"
close $out
with_output_to_variable text {
  report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -format summary -digits 2
}
set out [open $out_file a]
puts $out $text
close $out
puts "PATHS written to $out_file"
