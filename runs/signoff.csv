name,figure,value
stockerau_avg,bench_ascan_cycles,1040
stockerau_avg,bench_latency_cycles,1086
stockerau_avg,bench_workload_from_ns,16525
stockerau_avg,bench_workload_to_ns,27999
stockerau_avg,cell_area_um2,10930.1
stockerau_avg,core_area_um2,55142.9
stockerau_avg,die_area_um2,57318.2
stockerau_avg,excepted_endpoints,0
stockerau_avg,exceptions,4
stockerau_avg,hold_slack_ns,0.010591
stockerau_avg,latency_spread_cycles,0
stockerau_avg,period_ns,1
stockerau_avg,power_mw,118.687
stockerau_avg,setup_slack_ns,0.021149
stockerau_avg,synth_cells,69687
stockerau_avg,timed_endpoints,38294
stockerau_avg,wire_length_um,389841
stockerau_avg_b,bench_ascan_cycles,1040
stockerau_avg_b,bench_latency_cycles,1086
stockerau_avg_b,bench_workload_from_ns,16525
stockerau_avg_b,bench_workload_to_ns,27999
stockerau_avg_b,cell_area_um2,10930.1
stockerau_avg_b,core_area_um2,55142.9
stockerau_avg_b,die_area_um2,57318.2
stockerau_avg_b,excepted_endpoints,0
stockerau_avg_b,exceptions,4
stockerau_avg_b,hold_slack_ns,0.010411
stockerau_avg_b,latency_spread_cycles,0
stockerau_avg_b,period_ns,1
stockerau_avg_b,power_mw,118.493
stockerau_avg_b,setup_slack_ns,0.02112
stockerau_avg_b,synth_cells,68780
stockerau_avg_b,timed_endpoints,38296
stockerau_avg_b,wire_length_um,390375
