name,figure,value
torun_pbe,bench_cycles,255192
torun_pbe,bench_edges_per_cycle,3.841
torun_pbe,bench_lanes,4
torun_pbe,cell_area_um2,12221.2
torun_pbe,core_area_um2,45592.2
torun_pbe,die_area_um2,47566.7
torun_pbe,die_aspect,1.96667
torun_pbe,excepted_endpoints,608
torun_pbe,exceptions,18
torun_pbe,hold_slack_ns,0.009366
torun_pbe,lane_throughput,0.96025
torun_pbe,max_delays_ns,10.8
torun_pbe,period_ns,0.8
torun_pbe,power_mw,135.507
torun_pbe,setup_slack_ns,0.015477
torun_pbe,synth_cells,77630
torun_pbe,timed_endpoints,59108
torun_pbe,wire_length_um,779236
torun_pbe_eco,bench_cycles,255194
torun_pbe_eco,bench_edges_per_cycle,3.84
torun_pbe_eco,bench_lanes,4
torun_pbe_eco,cell_area_um2,11919
torun_pbe_eco,core_area_um2,45592.2
torun_pbe_eco,die_area_um2,47566.7
torun_pbe_eco,die_aspect,1.96667
torun_pbe_eco,excepted_endpoints,608
torun_pbe_eco,exceptions,18
torun_pbe_eco,hold_slack_ns,0.007333
torun_pbe_eco,lane_throughput,0.96
torun_pbe_eco,max_delays_ns,10.8695
torun_pbe_eco,period_ns,0.8695
torun_pbe_eco,power_mw,124.252
torun_pbe_eco,setup_slack_ns,0.015495
torun_pbe_eco,synth_cells,74536
torun_pbe_eco,timed_endpoints,59530
torun_pbe_eco,wire_length_um,750349
