source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_cts.odb

set reports $build/reports
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
global_route -congestion_iterations 50
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64

# REPORTS
report_wire_length -summary > $reports/route_wires.txt
save_stage 6_route
