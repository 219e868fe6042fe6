name,figure,value
morwong_tnl,bench_lanes,4
morwong_tnl,bench_lit2_cycles_per_vertex,24.37
morwong_tnl,bench_position_cycles_per_vertex,4
morwong_tnl,bench_position_latency_cycles,24
morwong_tnl,bench_small_draw_cycles,24
morwong_tnl,cell_area_um2,571648
morwong_tnl,core_area_um2,3.25279e+06
morwong_tnl,die_area_um2,3.27554e+06
morwong_tnl,excepted_endpoints,7262
morwong_tnl,exceptions,34
morwong_tnl,hold_slack_ns,0.096534
morwong_tnl,lit2_lane_cycles,97.48
morwong_tnl,max_delays_ns,12
morwong_tnl,period_ns,12
morwong_tnl,position_lane_cycles,16
morwong_tnl,power_mw,121.017
morwong_tnl,setup_slack_ns,0.92006
morwong_tnl,synth_cells,31388
morwong_tnl,timed_endpoints,52023
morwong_tnl,wire_length_um,2.93731e+06
morwong_tnl_100,bench_lanes,4
morwong_tnl_100,bench_lit2_cycles_per_vertex,24.37
morwong_tnl_100,bench_position_cycles_per_vertex,4
morwong_tnl_100,bench_position_latency_cycles,24
morwong_tnl_100,bench_small_draw_cycles,24
morwong_tnl_100,cell_area_um2,571648
morwong_tnl_100,core_area_um2,3.25279e+06
morwong_tnl_100,die_area_um2,3.27554e+06
morwong_tnl_100,excepted_endpoints,7262
morwong_tnl_100,exceptions,34
morwong_tnl_100,hold_slack_ns,0.096534
morwong_tnl_100,lit2_lane_cycles,97.48
morwong_tnl_100,max_delays_ns,10
morwong_tnl_100,period_ns,10
morwong_tnl_100,position_lane_cycles,16
morwong_tnl_100,power_mw,134.516
morwong_tnl_100,setup_slack_ns,-0.085318
morwong_tnl_100,synth_cells,31388
morwong_tnl_100,timed_endpoints,52023
morwong_tnl_100,wire_length_um,2.93731e+06
morwong_tnl_100_respin,bench_lanes,4
morwong_tnl_100_respin,bench_lit2_cycles_per_vertex,24.37
morwong_tnl_100_respin,bench_position_cycles_per_vertex,4
morwong_tnl_100_respin,bench_position_latency_cycles,24
morwong_tnl_100_respin,bench_small_draw_cycles,24
morwong_tnl_100_respin,cell_area_um2,571648
morwong_tnl_100_respin,core_area_um2,3.25279e+06
morwong_tnl_100_respin,die_area_um2,3.27554e+06
morwong_tnl_100_respin,excepted_endpoints,7262
morwong_tnl_100_respin,exceptions,34
morwong_tnl_100_respin,hold_slack_ns,0.09642
morwong_tnl_100_respin,lit2_lane_cycles,97.48
morwong_tnl_100_respin,max_delays_ns,10
morwong_tnl_100_respin,period_ns,10
morwong_tnl_100_respin,position_lane_cycles,16
morwong_tnl_100_respin,power_mw,134.525
morwong_tnl_100_respin,setup_slack_ns,-0.081768
morwong_tnl_100_respin,synth_cells,31290
morwong_tnl_100_respin,timed_endpoints,52041
morwong_tnl_100_respin,wire_length_um,2.93954e+06
morwong_tnl_respin,bench_lanes,4
morwong_tnl_respin,bench_lit2_cycles_per_vertex,24.37
morwong_tnl_respin,bench_position_cycles_per_vertex,4
morwong_tnl_respin,bench_position_latency_cycles,24
morwong_tnl_respin,bench_small_draw_cycles,24
morwong_tnl_respin,cell_area_um2,571648
morwong_tnl_respin,core_area_um2,3.25279e+06
morwong_tnl_respin,die_area_um2,3.27554e+06
morwong_tnl_respin,excepted_endpoints,7262
morwong_tnl_respin,exceptions,34
morwong_tnl_respin,hold_slack_ns,0.09642
morwong_tnl_respin,lit2_lane_cycles,97.48
morwong_tnl_respin,max_delays_ns,12
morwong_tnl_respin,period_ns,12
morwong_tnl_respin,position_lane_cycles,16
morwong_tnl_respin,power_mw,121.024
morwong_tnl_respin,setup_slack_ns,0.919973
morwong_tnl_respin,synth_cells,31290
morwong_tnl_respin,timed_endpoints,52041
morwong_tnl_respin,wire_length_um,2.93954e+06
