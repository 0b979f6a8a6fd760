name,figure,value
sbvh_builder,bench_bin_rate_pct,97.1
sbvh_builder,bench_decision_latency_cycles,15
sbvh_builder,bench_part_rate_large_bound_pct,83.3
sbvh_builder,bench_part_rate_large_pct,98.5
sbvh_builder,bench_part_rate_large_spatial_pct,81.5
sbvh_builder,bench_part_rate_pct,98.7
sbvh_builder,cell_area_um2,29425.4
sbvh_builder,core_area_um2,64619.7
sbvh_builder,die_area_um2,66881.6
sbvh_builder,excepted_endpoints,40
sbvh_builder,exceptions,7
sbvh_builder,hold_slack_ns,0.004448
sbvh_builder,max_delays_ns,0.9
sbvh_builder,period_ns,0.9
sbvh_builder,power_mw,73.5029
sbvh_builder,setup_slack_ns,0.00966
sbvh_builder,synth_cells,171427
sbvh_builder,timed_endpoints,202940
sbvh_builder,wire_length_um,1.31308e+06
sbvh_builder_eco1,bench_bin_rate_pct,97.1
sbvh_builder_eco1,bench_decision_latency_cycles,15
sbvh_builder_eco1,bench_part_rate_large_bound_pct,83.3
sbvh_builder_eco1,bench_part_rate_large_pct,98.5
sbvh_builder_eco1,bench_part_rate_large_spatial_pct,81.5
sbvh_builder_eco1,bench_part_rate_pct,98.7
sbvh_builder_eco1,cell_area_um2,29321.3
sbvh_builder_eco1,core_area_um2,64619.7
sbvh_builder_eco1,die_area_um2,66881.6
sbvh_builder_eco1,excepted_endpoints,40
sbvh_builder_eco1,exceptions,8
sbvh_builder_eco1,hold_slack_ns,0.005079
sbvh_builder_eco1,max_delays_ns,0.9
sbvh_builder_eco1,period_ns,0.9
sbvh_builder_eco1,power_mw,72.8961
sbvh_builder_eco1,setup_slack_ns,0.026744
sbvh_builder_eco1,synth_cells,171427
sbvh_builder_eco1,timed_endpoints,162816
sbvh_builder_eco1,wire_length_um,1.35084e+06
sbvh_builder_eco2,bench_bin_rate_pct,97.1
sbvh_builder_eco2,bench_decision_latency_cycles,15
sbvh_builder_eco2,bench_part_rate_large_bound_pct,83.3
sbvh_builder_eco2,bench_part_rate_large_pct,98.5
sbvh_builder_eco2,bench_part_rate_large_spatial_pct,81.5
sbvh_builder_eco2,bench_part_rate_pct,98.7
sbvh_builder_eco2,cell_area_um2,29425.4
sbvh_builder_eco2,core_area_um2,64619.7
sbvh_builder_eco2,die_area_um2,66881.6
sbvh_builder_eco2,excepted_endpoints,75
sbvh_builder_eco2,exceptions,8
sbvh_builder_eco2,hold_slack_ns,0.004447
sbvh_builder_eco2,max_delays_ns,0.9
sbvh_builder_eco2,period_ns,0.9
sbvh_builder_eco2,power_mw,74.167
sbvh_builder_eco2,setup_slack_ns,0.008795
sbvh_builder_eco2,synth_cells,171038
sbvh_builder_eco2,timed_endpoints,202940
sbvh_builder_eco2,wire_length_um,1.31385e+06
