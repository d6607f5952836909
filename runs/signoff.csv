name,figure,value
pingo_gse,bench_elements_per_cycle,0.9764
pingo_gse,bench_gather_latency_cycles,7
pingo_gse,cell_area_um2,11930.6
pingo_gse,core_area_um2,146477
pingo_gse,die_area_um2,146477
pingo_gse,excepted_endpoints,392
pingo_gse,exceptions,16
pingo_gse,hold_slack_ns,-0.004073
pingo_gse,max_delays_ns,1
pingo_gse,period_ns,1
pingo_gse,power_mw,599.653
pingo_gse,setup_slack_ns,0.003574
pingo_gse,synth_cells,46410
pingo_gse,timed_endpoints,81070
pingo_gse,wire_length_um,1.98254e+06
pingo_slice,bench_elements_per_cycle,0.9764
pingo_slice,bench_gather_latency_cycles,7
pingo_slice,cell_area_um2,3110.99
pingo_slice,core_area_um2,11882.7
pingo_slice,die_area_um2,12271.7
pingo_slice,excepted_endpoints,0
pingo_slice,exceptions,2
pingo_slice,hold_slack_ns,0.002423
pingo_slice,period_ns,1
pingo_slice,power_mw,70.1114
pingo_slice,setup_slack_ns,0.012279
pingo_slice,synth_cells,13430
pingo_slice,timed_endpoints,17318
pingo_slice,wire_length_um,208213
