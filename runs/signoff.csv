name,figure,value
ecmp_slice,bench_cycles,22698
ecmp_slice,bench_latency_cycles,12
ecmp_slice,bench_lookups_per_cycle,8
ecmp_slice,cell_area_um2,1901.26
ecmp_slice,core_area_um2,9446.44
ecmp_slice,die_area_um2,9874.28
ecmp_slice,excepted_endpoints,0
ecmp_slice,exceptions,2
ecmp_slice,hold_slack_ns,0.003973
ecmp_slice,period_ns,1
ecmp_slice,power_mw,18.5058
ecmp_slice,setup_slack_ns,0.05827
ecmp_slice,synth_cells,9040
ecmp_slice,timed_endpoints,6616
ecmp_slice,wire_length_um,175863
