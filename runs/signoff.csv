name,figure,value
ser_engine,bench_egress_bytes_per_cycle,32
ser_engine,bench_rate128_bytes_per_cycle,32
ser_engine,bench_rate32_bytes_per_cycle,32
ser_engine,cell_area_um2,4902.89
ser_engine,core_area_um2,12869.8
ser_engine,die_area_um2,13120.1
ser_engine,excepted_endpoints,8
ser_engine,exceptions,4
ser_engine,hold_slack_ns,0.008098
ser_engine,period_ns,0.941
ser_engine,power_mw,78.8514
ser_engine,setup_slack_ns,0.027541
ser_engine,synth_cells,25510
ser_engine,timed_endpoints,31008
ser_engine,wire_length_um,223947
