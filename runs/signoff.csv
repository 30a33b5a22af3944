name,figure,value
engine,bench_cycles,2072
engine,bench_flits_per_cycle,1
engine,bench_latency_cycles,12
engine,cell_area_um2,9849.93
engine,core_area_um2,146006
engine,die_area_um2,146870
engine,excepted_endpoints,0
engine,exceptions,1
engine,hold_slack_ns,0.010007
engine,period_ns,0.741
engine,power_mw,222.785
engine,setup_slack_ns,0.021424
engine,synth_cells,24314
engine,throughput_gbps,1036.44
engine,timed_endpoints,71591
engine,wire_length_um,1.8722e+06
engine_g145,bench_cycles,2072
engine_g145,bench_flits_per_cycle,1
engine_g145,bench_latency_cycles,12
engine_g145,cell_area_um2,9777.49
engine_g145,core_area_um2,146006
engine_g145,die_area_um2,146870
engine_g145,excepted_endpoints,0
engine_g145,exceptions,1
engine_g145,hold_slack_ns,0.004092
engine_g145,period_ns,0.69
engine_g145,power_mw,236.322
engine_g145,setup_slack_ns,0.002174
engine_g145,synth_cells,24397
engine_g145,throughput_gbps,1113.04
engine_g145,timed_endpoints,71591
engine_g145,wire_length_um,1.91284e+06
tile,bench_cycles,2072
tile,bench_flits_per_cycle,1
tile,bench_latency_cycles,12
tile,cell_area_um2,4584.08
tile,core_area_um2,5966.37
tile,die_area_um2,6315.36
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.006413
tile,period_ns,0.741
tile,power_mw,10.6437
tile,setup_slack_ns,0.014975
tile,synth_cells,20474
tile,timed_endpoints,38055
tile,wire_length_um,141260
tile_g145,bench_cycles,2072
tile_g145,bench_flits_per_cycle,1
tile_g145,bench_latency_cycles,12
tile_g145,cell_area_um2,4584.45
tile_g145,core_area_um2,5966.37
tile_g145,die_area_um2,6315.36
tile_g145,excepted_endpoints,0
tile_g145,exceptions,1
tile_g145,hold_slack_ns,0.007076
tile_g145,period_ns,0.69
tile_g145,power_mw,11.3836
tile_g145,setup_slack_ns,0.019124
tile_g145,synth_cells,20344
tile_g145,timed_endpoints,38055
tile_g145,wire_length_um,138230
