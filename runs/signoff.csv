name,figure,value
ecmp_slice,bench_cycles,22698
ecmp_slice,bench_latency_cycles,12
ecmp_slice,bench_lookups_per_cycle,8
ecmp_slice,cell_area_um2,1862.83
ecmp_slice,core_area_um2,9446.44
ecmp_slice,die_area_um2,9874.28
ecmp_slice,excepted_endpoints,0
ecmp_slice,exceptions,2
ecmp_slice,hold_slack_ns,0.002521
ecmp_slice,period_ns,1
ecmp_slice,power_mw,24.0801
ecmp_slice,setup_slack_ns,0.078885
ecmp_slice,synth_cells,8894
ecmp_slice,timed_endpoints,6628
ecmp_slice,wire_length_um,176125
ecmp_slice_eco1,bench_cycles,22698
ecmp_slice_eco1,bench_latency_cycles,12
ecmp_slice_eco1,bench_lookups_per_cycle,8
ecmp_slice_eco1,cell_area_um2,1862.83
ecmp_slice_eco1,core_area_um2,9446.44
ecmp_slice_eco1,die_area_um2,9874.28
ecmp_slice_eco1,excepted_endpoints,0
ecmp_slice_eco1,exceptions,2
ecmp_slice_eco1,hold_slack_ns,0.002183
ecmp_slice_eco1,period_ns,1
ecmp_slice_eco1,power_mw,24.172
ecmp_slice_eco1,setup_slack_ns,0.062274
ecmp_slice_eco1,synth_cells,8922
ecmp_slice_eco1,timed_endpoints,6628
ecmp_slice_eco1,wire_length_um,177486
mopti_ecmp,bench_cycles,22698
mopti_ecmp,bench_latency_cycles,12
mopti_ecmp,bench_lookups_per_cycle,8
mopti_ecmp,cell_area_um2,3881.88
mopti_ecmp,core_area_um2,98319.2
mopti_ecmp,die_area_um2,99843.8
mopti_ecmp,excepted_endpoints,572
mopti_ecmp,exceptions,18
mopti_ecmp,glookups_per_s,8
mopti_ecmp,hold_slack_ns,0.001089
mopti_ecmp,max_delays_ns,1
mopti_ecmp,multicycles,19
mopti_ecmp,period_ns,1
mopti_ecmp,power_mw,213.07
mopti_ecmp,setup_slack_ns,0.244737
mopti_ecmp,synth_cells,12743
mopti_ecmp,timed_endpoints,36314
mopti_ecmp,wire_length_um,174615
mopti_ecmp_eco1,bench_cycles,22698
mopti_ecmp_eco1,bench_latency_cycles,12
mopti_ecmp_eco1,bench_lookups_per_cycle,8
mopti_ecmp_eco1,cell_area_um2,3881.88
mopti_ecmp_eco1,core_area_um2,98319.2
mopti_ecmp_eco1,die_area_um2,99843.8
mopti_ecmp_eco1,excepted_endpoints,572
mopti_ecmp_eco1,exceptions,18
mopti_ecmp_eco1,glookups_per_s,8
mopti_ecmp_eco1,hold_slack_ns,0.001089
mopti_ecmp_eco1,max_delays_ns,1
mopti_ecmp_eco1,multicycles,19
mopti_ecmp_eco1,period_ns,1
mopti_ecmp_eco1,power_mw,213.811
mopti_ecmp_eco1,setup_slack_ns,0.244737
mopti_ecmp_eco1,synth_cells,12743
mopti_ecmp_eco1,timed_endpoints,36314
mopti_ecmp_eco1,wire_length_um,174615
