name,figure,value
ser_cluster,bench_cycles,978
ser_cluster,bench_egress_bytes_per_cycle,128
ser_cluster,bench_rate128_bytes_per_cycle,128
ser_cluster,bench_rate32_bytes_per_cycle,128
ser_cluster,cell_area_um2,6887.75
ser_cluster,core_area_um2,79978.1
ser_cluster,die_area_um2,80607.4
ser_cluster,excepted_endpoints,2186
ser_cluster,exceptions,17
ser_cluster,hold_slack_ns,0.007963
ser_cluster,max_delays_ns,14.823
ser_cluster,period_ns,0.941
ser_cluster,power_mw,291.714
ser_cluster,setup_slack_ns,0.04289
ser_cluster,synth_cells,31131
ser_cluster,timed_endpoints,49610
ser_cluster,wire_length_um,544010
ser_cluster_g1125,bench_cycles,978
ser_cluster_g1125,bench_egress_bytes_per_cycle,128
ser_cluster_g1125,bench_rate128_bytes_per_cycle,128
ser_cluster_g1125,bench_rate32_bytes_per_cycle,128
ser_cluster_g1125,cell_area_um2,6954.6
ser_cluster_g1125,core_area_um2,79978.1
ser_cluster_g1125,die_area_um2,80607.4
ser_cluster_g1125,excepted_endpoints,2186
ser_cluster_g1125,exceptions,17
ser_cluster_g1125,hold_slack_ns,0.008149
ser_cluster_g1125,max_delays_ns,14.664
ser_cluster_g1125,period_ns,0.888
ser_cluster_g1125,power_mw,309.408
ser_cluster_g1125,setup_slack_ns,0.038816
ser_cluster_g1125,synth_cells,31163
ser_cluster_g1125,timed_endpoints,49610
ser_cluster_g1125,wire_length_um,547266
ser_engine,bench_egress_bytes_per_cycle,32
ser_engine,bench_rate128_bytes_per_cycle,32
ser_engine,bench_rate32_bytes_per_cycle,32
ser_engine,cell_area_um2,4916.55
ser_engine,core_area_um2,12869.8
ser_engine,die_area_um2,13120.1
ser_engine,excepted_endpoints,8
ser_engine,exceptions,4
ser_engine,hold_slack_ns,0.007477
ser_engine,period_ns,0.941
ser_engine,power_mw,66.8083
ser_engine,setup_slack_ns,0.04703
ser_engine,synth_cells,25603
ser_engine,timed_endpoints,31008
ser_engine,wire_length_um,223170
ser_engine_eco1,bench_egress_bytes_per_cycle,32
ser_engine_eco1,bench_rate128_bytes_per_cycle,32
ser_engine_eco1,bench_rate32_bytes_per_cycle,32
ser_engine_eco1,cell_area_um2,4916.55
ser_engine_eco1,core_area_um2,12869.8
ser_engine_eco1,die_area_um2,13120.1
ser_engine_eco1,excepted_endpoints,8
ser_engine_eco1,exceptions,4
ser_engine_eco1,hold_slack_ns,0.007477
ser_engine_eco1,period_ns,0.941
ser_engine_eco1,power_mw,66.8083
ser_engine_eco1,setup_slack_ns,0.04703
ser_engine_eco1,synth_cells,25603
ser_engine_eco1,timed_endpoints,31008
ser_engine_eco1,wire_length_um,223170
ser_engine_g1125,bench_egress_bytes_per_cycle,32
ser_engine_g1125,bench_rate128_bytes_per_cycle,32
ser_engine_g1125,bench_rate32_bytes_per_cycle,32
ser_engine_g1125,cell_area_um2,4888.18
ser_engine_g1125,core_area_um2,12869.8
ser_engine_g1125,die_area_um2,13120.1
ser_engine_g1125,excepted_endpoints,8
ser_engine_g1125,exceptions,4
ser_engine_g1125,hold_slack_ns,0.005435
ser_engine_g1125,period_ns,0.888
ser_engine_g1125,power_mw,70.829
ser_engine_g1125,setup_slack_ns,0.038951
ser_engine_g1125,synth_cells,25643
ser_engine_g1125,timed_endpoints,31008
ser_engine_g1125,wire_length_um,221488
