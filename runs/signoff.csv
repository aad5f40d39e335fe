name,figure,value
lpm_engine,bench_ceiling_lookups_per_kcycle,2000
lpm_engine,bench_ceiling_packet_toggles_per_bit_cycle,0.5
lpm_engine,bench_ceiling_port0_calls_per_cycle,1
lpm_engine,bench_ceiling_port0_responses_per_cycle,1
lpm_engine,bench_ceiling_port1_calls_per_cycle,1
lpm_engine,bench_ceiling_port1_responses_per_cycle,1
lpm_engine,bench_ceiling_redirects_per_cycle,2
lpm_engine,bench_ceiling_window_end_ns,51173.2
lpm_engine,bench_ceiling_window_start_ns,49398.1
lpm_engine,bench_lookups_per_kcycle,2000
lpm_engine,bench_random_lookups_per_kcycle,1743
lpm_engine,bench_redirect_lookups_per_kcycle,1998
lpm_engine,bench_redirect_window_end_ns,15390.4
lpm_engine,bench_redirect_window_start_ns,14503.3
lpm_engine,bench_virus_descriptor_reads_per_cycle,0.334
lpm_engine,bench_virus_latency_bound_cycles,634
lpm_engine,bench_virus_latency_least_cycles,57
lpm_engine,bench_virus_latency_most_cycles,114
lpm_engine,bench_virus_lookups_per_cycle,0.334
lpm_engine,bench_virus_node_bank0_reads_per_cycle,0.668
lpm_engine,bench_virus_node_bank1_reads_per_cycle,0.653
lpm_engine,bench_virus_node_bank2_reads_per_cycle,0.676
lpm_engine,bench_virus_node_bank3_reads_per_cycle,0.67
lpm_engine,bench_virus_node_reads_per_bank_cycle,0.667
lpm_engine,bench_virus_packet_toggles_per_bit_cycle,0.499
lpm_engine,bench_virus_result_reads_per_cycle,0.334
lpm_engine,bench_virus_window_end_ns,45366.6
lpm_engine,bench_virus_window_start_ns,43591.5
lpm_engine,bench_workload_window_end_ns,47508.4
lpm_engine,bench_workload_window_start_ns,45733.3
lpm_engine,cell_area_um2,6019.86
lpm_engine,core_area_um2,141218
lpm_engine,die_area_um2,142847
lpm_engine,excepted_endpoints,1492
lpm_engine,exceptions,15
lpm_engine,hold_slack_ns,0.006962
lpm_engine,max_delays_ns,9.8888
lpm_engine,period_ns,0.8888
lpm_engine,power_mw,139.892
lpm_engine,setup_slack_ns,0.113428
lpm_engine,synth_cells,22100
lpm_engine,timed_endpoints,45858
lpm_engine,wire_length_um,956474
lpm_engine-eco,bench_ceiling_lookups_per_kcycle,2000
lpm_engine-eco,bench_ceiling_packet_toggles_per_bit_cycle,0.5
lpm_engine-eco,bench_ceiling_port0_calls_per_cycle,1
lpm_engine-eco,bench_ceiling_port0_responses_per_cycle,1
lpm_engine-eco,bench_ceiling_port1_calls_per_cycle,1
lpm_engine-eco,bench_ceiling_port1_responses_per_cycle,1
lpm_engine-eco,bench_ceiling_redirects_per_cycle,2
lpm_engine-eco,bench_ceiling_window_end_ns,51173.2
lpm_engine-eco,bench_ceiling_window_start_ns,49398.1
lpm_engine-eco,bench_lookups_per_kcycle,2000
lpm_engine-eco,bench_random_lookups_per_kcycle,1743
lpm_engine-eco,bench_redirect_lookups_per_kcycle,1998
lpm_engine-eco,bench_redirect_window_end_ns,15390.4
lpm_engine-eco,bench_redirect_window_start_ns,14503.3
lpm_engine-eco,bench_virus_descriptor_reads_per_cycle,0.334
lpm_engine-eco,bench_virus_latency_bound_cycles,634
lpm_engine-eco,bench_virus_latency_least_cycles,57
lpm_engine-eco,bench_virus_latency_most_cycles,114
lpm_engine-eco,bench_virus_lookups_per_cycle,0.334
lpm_engine-eco,bench_virus_node_bank0_reads_per_cycle,0.668
lpm_engine-eco,bench_virus_node_bank1_reads_per_cycle,0.653
lpm_engine-eco,bench_virus_node_bank2_reads_per_cycle,0.676
lpm_engine-eco,bench_virus_node_bank3_reads_per_cycle,0.67
lpm_engine-eco,bench_virus_node_reads_per_bank_cycle,0.667
lpm_engine-eco,bench_virus_packet_toggles_per_bit_cycle,0.499
lpm_engine-eco,bench_virus_result_reads_per_cycle,0.334
lpm_engine-eco,bench_virus_window_end_ns,45366.6
lpm_engine-eco,bench_virus_window_start_ns,43591.5
lpm_engine-eco,bench_workload_window_end_ns,47508.4
lpm_engine-eco,bench_workload_window_start_ns,45733.3
lpm_engine-eco,cell_area_um2,6019.86
lpm_engine-eco,core_area_um2,141218
lpm_engine-eco,die_area_um2,142847
lpm_engine-eco,excepted_endpoints,1520
lpm_engine-eco,exceptions,15
lpm_engine-eco,hold_slack_ns,0.006962
lpm_engine-eco,max_delays_ns,9.8888
lpm_engine-eco,period_ns,0.8888
lpm_engine-eco,power_mw,139.892
lpm_engine-eco,setup_slack_ns,0.113481
lpm_engine-eco,synth_cells,22010
lpm_engine-eco,timed_endpoints,45858
lpm_engine-eco,wire_length_um,957057
lpm_engine-eco-1200mhz,bench_ceiling_lookups_per_kcycle,2000
lpm_engine-eco-1200mhz,bench_ceiling_packet_toggles_per_bit_cycle,0.5
lpm_engine-eco-1200mhz,bench_ceiling_port0_calls_per_cycle,1
lpm_engine-eco-1200mhz,bench_ceiling_port0_responses_per_cycle,1
lpm_engine-eco-1200mhz,bench_ceiling_port1_calls_per_cycle,1
lpm_engine-eco-1200mhz,bench_ceiling_port1_responses_per_cycle,1
lpm_engine-eco-1200mhz,bench_ceiling_redirects_per_cycle,2
lpm_engine-eco-1200mhz,bench_ceiling_window_end_ns,50680.1
lpm_engine-eco-1200mhz,bench_ceiling_window_start_ns,49012.9
lpm_engine-eco-1200mhz,bench_lookups_per_kcycle,2000
lpm_engine-eco-1200mhz,bench_random_lookups_per_kcycle,1737
lpm_engine-eco-1200mhz,bench_redirect_lookups_per_kcycle,1992
lpm_engine-eco-1200mhz,bench_redirect_window_end_ns,15573.7
lpm_engine-eco-1200mhz,bench_redirect_window_start_ns,14740.5
lpm_engine-eco-1200mhz,bench_virus_descriptor_reads_per_cycle,0.336
lpm_engine-eco-1200mhz,bench_virus_latency_bound_cycles,634
lpm_engine-eco-1200mhz,bench_virus_latency_least_cycles,58
lpm_engine-eco-1200mhz,bench_virus_latency_most_cycles,114
lpm_engine-eco-1200mhz,bench_virus_lookups_per_cycle,0.336
lpm_engine-eco-1200mhz,bench_virus_node_bank0_reads_per_cycle,0.68
lpm_engine-eco-1200mhz,bench_virus_node_bank1_reads_per_cycle,0.689
lpm_engine-eco-1200mhz,bench_virus_node_bank2_reads_per_cycle,0.678
lpm_engine-eco-1200mhz,bench_virus_node_bank3_reads_per_cycle,0.636
lpm_engine-eco-1200mhz,bench_virus_node_reads_per_bank_cycle,0.671
lpm_engine-eco-1200mhz,bench_virus_packet_toggles_per_bit_cycle,0.499
lpm_engine-eco-1200mhz,bench_virus_result_reads_per_cycle,0.336
lpm_engine-eco-1200mhz,bench_virus_window_end_ns,45226.6
lpm_engine-eco-1200mhz,bench_virus_window_start_ns,43559.4
lpm_engine-eco-1200mhz,bench_workload_window_end_ns,47238.2
lpm_engine-eco-1200mhz,bench_workload_window_start_ns,45571
lpm_engine-eco-1200mhz,cell_area_um2,6019.86
lpm_engine-eco-1200mhz,core_area_um2,141218
lpm_engine-eco-1200mhz,die_area_um2,142847
lpm_engine-eco-1200mhz,excepted_endpoints,1520
lpm_engine-eco-1200mhz,exceptions,15
lpm_engine-eco-1200mhz,hold_slack_ns,0.006962
lpm_engine-eco-1200mhz,max_delays_ns,9.8333
lpm_engine-eco-1200mhz,period_ns,0.8333
lpm_engine-eco-1200mhz,power_mw,149.39
lpm_engine-eco-1200mhz,setup_slack_ns,0.057981
lpm_engine-eco-1200mhz,synth_cells,22010
lpm_engine-eco-1200mhz,timed_endpoints,45858
lpm_engine-eco-1200mhz,wire_length_um,957057
lpm_engine-n512,bench_ceiling_lookups_per_kcycle,2000
lpm_engine-n512,bench_ceiling_packet_toggles_per_bit_cycle,0.5
lpm_engine-n512,bench_ceiling_port0_calls_per_cycle,1
lpm_engine-n512,bench_ceiling_port0_responses_per_cycle,1
lpm_engine-n512,bench_ceiling_port1_calls_per_cycle,1
lpm_engine-n512,bench_ceiling_port1_responses_per_cycle,1
lpm_engine-n512,bench_ceiling_redirects_per_cycle,2
lpm_engine-n512,bench_ceiling_window_end_ns,34789.6
lpm_engine-n512,bench_ceiling_window_start_ns,33014.5
lpm_engine-n512,bench_lookups_per_kcycle,2000
lpm_engine-n512,bench_random_lookups_per_kcycle,1764.5
lpm_engine-n512,bench_redirect_lookups_per_kcycle,1998
lpm_engine-n512,bench_redirect_window_end_ns,15390.4
lpm_engine-n512,bench_redirect_window_start_ns,14503.3
lpm_engine-n512,bench_virus_descriptor_reads_per_cycle,0.335
lpm_engine-n512,bench_virus_latency_bound_cycles,634
lpm_engine-n512,bench_virus_latency_least_cycles,58
lpm_engine-n512,bench_virus_latency_most_cycles,114
lpm_engine-n512,bench_virus_lookups_per_cycle,0.335
lpm_engine-n512,bench_virus_node_bank0_reads_per_cycle,0.658
lpm_engine-n512,bench_virus_node_bank1_reads_per_cycle,0.691
lpm_engine-n512,bench_virus_node_bank2_reads_per_cycle,0.678
lpm_engine-n512,bench_virus_node_bank3_reads_per_cycle,0.653
lpm_engine-n512,bench_virus_node_reads_per_bank_cycle,0.67
lpm_engine-n512,bench_virus_packet_toggles_per_bit_cycle,0.5
lpm_engine-n512,bench_virus_result_reads_per_cycle,0.335
lpm_engine-n512,bench_virus_window_end_ns,28983
lpm_engine-n512,bench_virus_window_start_ns,27207.9
lpm_engine-n512,bench_workload_window_end_ns,31124.8
lpm_engine-n512,bench_workload_window_start_ns,29349.7
lpm_engine-n512,cell_area_um2,6108.1
lpm_engine-n512,core_area_um2,116038
lpm_engine-n512,die_area_um2,117515
lpm_engine-n512,excepted_endpoints,1520
lpm_engine-n512,exceptions,15
lpm_engine-n512,hold_slack_ns,0.005898
lpm_engine-n512,max_delays_ns,9.8888
lpm_engine-n512,period_ns,0.8888
lpm_engine-n512,power_mw,119.448
lpm_engine-n512,setup_slack_ns,0.084459
lpm_engine-n512,synth_cells,22000
lpm_engine-n512,timed_endpoints,45858
lpm_engine-n512,wire_length_um,891023
lpm_slice,bench_ceiling_lookups_per_kcycle,2000
lpm_slice,bench_ceiling_packet_toggles_per_bit_cycle,0.5
lpm_slice,bench_ceiling_port0_calls_per_cycle,1
lpm_slice,bench_ceiling_port0_responses_per_cycle,1
lpm_slice,bench_ceiling_port1_calls_per_cycle,1
lpm_slice,bench_ceiling_port1_responses_per_cycle,1
lpm_slice,bench_ceiling_redirects_per_cycle,2
lpm_slice,bench_ceiling_window_end_ns,51173.2
lpm_slice,bench_ceiling_window_start_ns,49398.1
lpm_slice,bench_lookups_per_kcycle,2000
lpm_slice,bench_random_lookups_per_kcycle,1743
lpm_slice,bench_redirect_lookups_per_kcycle,1998
lpm_slice,bench_redirect_window_end_ns,15390.4
lpm_slice,bench_redirect_window_start_ns,14503.3
lpm_slice,bench_virus_descriptor_reads_per_cycle,0.334
lpm_slice,bench_virus_latency_bound_cycles,634
lpm_slice,bench_virus_latency_least_cycles,57
lpm_slice,bench_virus_latency_most_cycles,114
lpm_slice,bench_virus_lookups_per_cycle,0.334
lpm_slice,bench_virus_node_bank0_reads_per_cycle,0.668
lpm_slice,bench_virus_node_bank1_reads_per_cycle,0.653
lpm_slice,bench_virus_node_bank2_reads_per_cycle,0.676
lpm_slice,bench_virus_node_bank3_reads_per_cycle,0.67
lpm_slice,bench_virus_node_reads_per_bank_cycle,0.667
lpm_slice,bench_virus_packet_toggles_per_bit_cycle,0.499
lpm_slice,bench_virus_result_reads_per_cycle,0.334
lpm_slice,bench_virus_window_end_ns,45366.6
lpm_slice,bench_virus_window_start_ns,43591.5
lpm_slice,bench_workload_window_end_ns,47508.4
lpm_slice,bench_workload_window_start_ns,45733.3
lpm_slice,cell_area_um2,3227.28
lpm_slice,core_area_um2,12060.6
lpm_slice,die_area_um2,12553.4
lpm_slice,excepted_endpoints,0
lpm_slice,exceptions,1
lpm_slice,hold_slack_ns,0.008141
lpm_slice,period_ns,0.8888
lpm_slice,power_mw,14.3907
lpm_slice,setup_slack_ns,0.086962
lpm_slice,synth_cells,16531
lpm_slice,timed_endpoints,20580
lpm_slice,wire_length_um,201941
lpm_slice-1200mhz,bench_ceiling_lookups_per_kcycle,2000
lpm_slice-1200mhz,bench_ceiling_packet_toggles_per_bit_cycle,0.5
lpm_slice-1200mhz,bench_ceiling_port0_calls_per_cycle,1
lpm_slice-1200mhz,bench_ceiling_port0_responses_per_cycle,1
lpm_slice-1200mhz,bench_ceiling_port1_calls_per_cycle,1
lpm_slice-1200mhz,bench_ceiling_port1_responses_per_cycle,1
lpm_slice-1200mhz,bench_ceiling_redirects_per_cycle,2
lpm_slice-1200mhz,bench_ceiling_window_end_ns,50680.1
lpm_slice-1200mhz,bench_ceiling_window_start_ns,49012.9
lpm_slice-1200mhz,bench_lookups_per_kcycle,2000
lpm_slice-1200mhz,bench_random_lookups_per_kcycle,1737
lpm_slice-1200mhz,bench_redirect_lookups_per_kcycle,1992
lpm_slice-1200mhz,bench_redirect_window_end_ns,15573.7
lpm_slice-1200mhz,bench_redirect_window_start_ns,14740.5
lpm_slice-1200mhz,bench_virus_descriptor_reads_per_cycle,0.336
lpm_slice-1200mhz,bench_virus_latency_bound_cycles,634
lpm_slice-1200mhz,bench_virus_latency_least_cycles,58
lpm_slice-1200mhz,bench_virus_latency_most_cycles,114
lpm_slice-1200mhz,bench_virus_lookups_per_cycle,0.336
lpm_slice-1200mhz,bench_virus_node_bank0_reads_per_cycle,0.68
lpm_slice-1200mhz,bench_virus_node_bank1_reads_per_cycle,0.689
lpm_slice-1200mhz,bench_virus_node_bank2_reads_per_cycle,0.678
lpm_slice-1200mhz,bench_virus_node_bank3_reads_per_cycle,0.636
lpm_slice-1200mhz,bench_virus_node_reads_per_bank_cycle,0.671
lpm_slice-1200mhz,bench_virus_packet_toggles_per_bit_cycle,0.499
lpm_slice-1200mhz,bench_virus_result_reads_per_cycle,0.336
lpm_slice-1200mhz,bench_virus_window_end_ns,45226.6
lpm_slice-1200mhz,bench_virus_window_start_ns,43559.4
lpm_slice-1200mhz,bench_workload_window_end_ns,47238.2
lpm_slice-1200mhz,bench_workload_window_start_ns,45571
lpm_slice-1200mhz,cell_area_um2,3227.28
lpm_slice-1200mhz,core_area_um2,12060.6
lpm_slice-1200mhz,die_area_um2,12553.4
lpm_slice-1200mhz,excepted_endpoints,0
lpm_slice-1200mhz,exceptions,1
lpm_slice-1200mhz,hold_slack_ns,0.008141
lpm_slice-1200mhz,period_ns,0.8333
lpm_slice-1200mhz,power_mw,15.3958
lpm_slice-1200mhz,setup_slack_ns,0.031462
lpm_slice-1200mhz,synth_cells,16531
lpm_slice-1200mhz,timed_endpoints,20580
lpm_slice-1200mhz,wire_length_um,201941
lpm_slice-n512,bench_ceiling_lookups_per_kcycle,2000
lpm_slice-n512,bench_ceiling_packet_toggles_per_bit_cycle,0.5
lpm_slice-n512,bench_ceiling_port0_calls_per_cycle,1
lpm_slice-n512,bench_ceiling_port0_responses_per_cycle,1
lpm_slice-n512,bench_ceiling_port1_calls_per_cycle,1
lpm_slice-n512,bench_ceiling_port1_responses_per_cycle,1
lpm_slice-n512,bench_ceiling_redirects_per_cycle,2
lpm_slice-n512,bench_ceiling_window_end_ns,34789.6
lpm_slice-n512,bench_ceiling_window_start_ns,33014.5
lpm_slice-n512,bench_lookups_per_kcycle,2000
lpm_slice-n512,bench_random_lookups_per_kcycle,1764.5
lpm_slice-n512,bench_redirect_lookups_per_kcycle,1998
lpm_slice-n512,bench_redirect_window_end_ns,15390.4
lpm_slice-n512,bench_redirect_window_start_ns,14503.3
lpm_slice-n512,bench_virus_descriptor_reads_per_cycle,0.335
lpm_slice-n512,bench_virus_latency_bound_cycles,634
lpm_slice-n512,bench_virus_latency_least_cycles,58
lpm_slice-n512,bench_virus_latency_most_cycles,114
lpm_slice-n512,bench_virus_lookups_per_cycle,0.335
lpm_slice-n512,bench_virus_node_bank0_reads_per_cycle,0.658
lpm_slice-n512,bench_virus_node_bank1_reads_per_cycle,0.691
lpm_slice-n512,bench_virus_node_bank2_reads_per_cycle,0.678
lpm_slice-n512,bench_virus_node_bank3_reads_per_cycle,0.653
lpm_slice-n512,bench_virus_node_reads_per_bank_cycle,0.67
lpm_slice-n512,bench_virus_packet_toggles_per_bit_cycle,0.5
lpm_slice-n512,bench_virus_result_reads_per_cycle,0.335
lpm_slice-n512,bench_virus_window_end_ns,28983
lpm_slice-n512,bench_virus_window_start_ns,27207.9
lpm_slice-n512,bench_workload_window_end_ns,31124.8
lpm_slice-n512,bench_workload_window_start_ns,29349.7
lpm_slice-n512,cell_area_um2,3222.72
lpm_slice-n512,core_area_um2,9488.2
lpm_slice-n512,die_area_um2,9925.48
lpm_slice-n512,excepted_endpoints,0
lpm_slice-n512,exceptions,1
lpm_slice-n512,hold_slack_ns,0.008777
lpm_slice-n512,period_ns,0.8888
lpm_slice-n512,power_mw,11.9234
lpm_slice-n512,setup_slack_ns,0.037907
lpm_slice-n512,synth_cells,16404
lpm_slice-n512,timed_endpoints,20588
lpm_slice-n512,wire_length_um,193578
