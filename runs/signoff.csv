name,figure,value
lpm_slice,bench_lookups_per_kcycle,2000
lpm_slice,bench_random_lookups_per_kcycle,1750.5
lpm_slice,bench_redirect_lookups_per_kcycle,1998
lpm_slice,bench_workload_window_end_ns,9588.2
lpm_slice,bench_workload_window_start_ns,7813.1
lpm_slice,cell_area_um2,3485.93
lpm_slice,core_area_um2,12299
lpm_slice,die_area_um2,12796.6
lpm_slice,excepted_endpoints,0
lpm_slice,exceptions,1
lpm_slice,hold_slack_ns,0.011188
lpm_slice,period_ns,0.8888
lpm_slice,power_mw,16.0944
lpm_slice,setup_slack_ns,0.038536
lpm_slice,synth_cells,18063
lpm_slice,timed_endpoints,20546
lpm_slice,wire_length_um,205393
