name,figure,value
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
