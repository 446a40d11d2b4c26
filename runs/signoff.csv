name,figure,value
nsu,bench_cycles,44019
nsu,bench_incell_update_interval,1
nsu,bench_move_update_interval,3.5507
nsu,bench_rebuild_cycles_per_center,29.26
nsu,bench_rebuild_pairs_per_lane_cycle,0.991
nsu,cell_area_um2,13213.4
nsu,core_area_um2,51589.7
nsu,die_area_um2,52596.1
nsu,excepted_endpoints,58560
nsu,exceptions,25
nsu,hold_slack_ns,0.000433
nsu,max_delays_ns,1.25
nsu,period_ns,1.25
nsu,power_mw,39.6173
nsu,setup_slack_ns,0.011038
nsu,synth_cells,82410
nsu,timed_endpoints,119854
nsu,wire_length_um,781904
