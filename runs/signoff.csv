name,figure,value
magway_ilc,bench_lanes,3
magway_ilc,bench_latency_cycles,53
magway_ilc,bench_update_cycles,142554
magway_ilc,bench_update_end_ns,3.90497e+06
magway_ilc,bench_update_start_ns,2.71707e+06
magway_ilc,cell_area_um2,1.0211e+06
magway_ilc,core_area_um2,4.1577e+06
magway_ilc,die_area_um2,8.0256e+06
magway_ilc,excepted_endpoints,10782
magway_ilc,exceptions,21
magway_ilc,hold_slack_ns,0.063301
magway_ilc,max_delays_ns,8.333
magway_ilc,multicycles,3
magway_ilc,period_ns,8.333
magway_ilc,power_mw,73.8058
magway_ilc,setup_slack_ns,0
magway_ilc,synth_cells,49237
magway_ilc,timed_endpoints,82940
magway_ilc,update_cycles_at_six_lanes,71277
magway_ilc,wire_length_um,5.57195e+06
