name,figure,value
tulameen_lss,bench_cycles,58207
tulameen_lss,bench_iteration_cycles,556
tulameen_lss,bench_lane_vertices_per_cycle,0.992
tulameen_lss,bench_lanes,2
tulameen_lss,bench_relax_cycles,8256
tulameen_lss,bench_target_to_phase_cycles,8813
tulameen_lss,bench_tile_cycles,14616
tulameen_lss,bench_vertices_per_cycle,1.984
tulameen_lss,cell_area_um2,17324.1
tulameen_lss,core_area_um2,39126.3
tulameen_lss,die_area_um2,39992.9
tulameen_lss,excepted_endpoints,8
tulameen_lss,exceptions,9
tulameen_lss,hold_slack_ns,0.010046
tulameen_lss,iteration_margin_cycles,4
tulameen_lss,max_delays_ns,7.823
tulameen_lss,period_ns,0.941
tulameen_lss,power_mw,89.7685
tulameen_lss,release_die_area_um2,39992.9
tulameen_lss,setup_slack_ns,0.006837
tulameen_lss,synth_cells,122161
tulameen_lss,timed_endpoints,77878
tulameen_lss,wire_length_um,737275
