source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/6_eco.odb

set reports $build/reports
set_propagated_clock [all_clocks]

# FILL
# Every threshold flavour has its own implant, so each gets its own fillers.
filler_placement {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# TIMING ON EXTRACTED WIRES
# The slices are timed by their models, so these figures leave out paths
# inside them.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_finish.spef
read_spef $build/7_finish.spef

# Port delays count from the mean clock arrival, which moves with the
# extracted clock wires, so the constraints are read again.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_worst_slack -max > $reports/finish_timing.txt
report_worst_slack -min >> $reports/finish_timing.txt
report_tns >> $reports/finish_timing.txt
report_checks -path_delay max -group_path_count 3 >> $reports/finish_timing.txt
report_checks -path_delay min -group_path_count 3 >> $reports/finish_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_electrical.txt
report_clock_skew -include_internal_latency > $reports/finish_clock.txt
report_clock_latency -include_internal_latency >> $reports/finish_clock.txt
report_design_area > $reports/finish_area.txt

# FINAL VIEWS
# The GDS is merged from this DEF, with the slices' GDS, by the layout
# viewer in a later step.
save_stage 7_finish
write_verilog $build/7_finish.v
