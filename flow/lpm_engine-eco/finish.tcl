source flow/setup.tcl
set ::clock_tree_built 1
set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
source $::env(ECO_HOOKS)

# The spliced DEF is read into a fresh session, so the database holds the
# base's wiring as it was and the new routes of the changed nets.
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $eco_build/6_eco_spliced.def
apply_settings
set_propagated_clock [all_clocks]

# CHECKS
# No filler is placed or removed here: the base's fill and decaps stay.
check_placement
set faults [eco_wiring_faults]
set drc [eco_route_violations $reports/finish_drc.rpt]

set in [open $eco_build/eco_routed_nets.txt]
set changed [split [string trim [read $in]] "\n"]
close $in
set antennas 0
set out [open $reports/antennas.txt w]
foreach name $changed {
  set count [check_antennas -net $name]
  puts $out [format "%-40s %d" $name $count]
  incr antennas $count
}
close $out

set out [open $reports/finish_checks.txt w]
puts $out "wiring faults $faults"
puts $out "route violations [expr {$drc ? "left, see finish_drc.rpt" : 0}]"
puts $out "antenna violations on the changed nets $antennas"
close $out
if {$faults != 0 || $drc || $antennas != 0} {
  error "ECO finish: $faults wiring faults, route violations $drc, $antennas antenna violations on the changed nets"
}

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/7_finish.spef
read_spef $eco_build/7_finish.spef

# Port delays count from the mean clock arrival, so the constraints are
# read again once the clock wires are extracted.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_worst_slack -max > $reports/finish_timing.txt
report_worst_slack -min >> $reports/finish_timing.txt
report_tns >> $reports/finish_timing.txt
report_checks -path_delay max -group_path_count 3 >> $reports/finish_timing.txt
report_checks -path_delay min -group_path_count 3 >> $reports/finish_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_electrical.txt

# FINAL VIEWS
write_db $eco_build/7_finish.odb
write_def $eco_build/7_finish.def
write_verilog $eco_build/7_finish.v
