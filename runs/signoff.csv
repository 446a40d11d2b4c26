name,figure,value
nsu,bench_cycles,43992
nsu,bench_incell_update_interval,1
nsu,bench_move_update_interval,3.5007
nsu,bench_rebuild_cycles_per_center,29.12
nsu,bench_rebuild_pairs_per_lane_cycle,0.991
nsu,cell_area_um2,13471.4
nsu,core_area_um2,51589.7
nsu,die_area_um2,52596.1
nsu,excepted_endpoints,59860
nsu,exceptions,25
nsu,hold_slack_ns,0.005948
nsu,max_delays_ns,1.25
nsu,period_ns,1.25
nsu,power_mw,40.3007
nsu,setup_slack_ns,0.012003
nsu,synth_cells,84259
nsu,timed_endpoints,122311
nsu,wire_length_um,842397
