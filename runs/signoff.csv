name,figure,value
morwong_tnl,bench_lanes,4
morwong_tnl,bench_lit2_cycles_per_vertex,24.37
morwong_tnl,bench_position_cycles_per_vertex,4
morwong_tnl,bench_position_latency_cycles,24
morwong_tnl,bench_small_draw_cycles,24
morwong_tnl,cell_area_um2,471712
morwong_tnl,core_area_um2,3.72147e+06
morwong_tnl,die_area_um2,3.74579e+06
morwong_tnl,excepted_endpoints,7566
morwong_tnl,exceptions,34
morwong_tnl,hold_slack_ns,0.092742
morwong_tnl,lit2_lane_cycles,97.48
morwong_tnl,max_delays_ns,12
morwong_tnl,period_ns,12
morwong_tnl,position_lane_cycles,16
morwong_tnl,power_mw,113.044
morwong_tnl,setup_slack_ns,0.773908
morwong_tnl,synth_cells,28783
morwong_tnl,timed_endpoints,48918
morwong_tnl,wire_length_um,2.3447e+06
