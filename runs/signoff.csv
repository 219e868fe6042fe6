name,figure,value
morwong_tnl,bench_lanes,4
morwong_tnl,bench_lit2_cycles_per_vertex,24.37
morwong_tnl,bench_position_cycles_per_vertex,4
morwong_tnl,bench_position_latency_cycles,24
morwong_tnl,bench_small_draw_cycles,24
morwong_tnl,cell_area_um2,517737
morwong_tnl,core_area_um2,3.25279e+06
morwong_tnl,die_area_um2,3.27554e+06
morwong_tnl,excepted_endpoints,7074
morwong_tnl,exceptions,34
morwong_tnl,hold_slack_ns,0.113356
morwong_tnl,lit2_lane_cycles,97.48
morwong_tnl,max_delays_ns,12
morwong_tnl,period_ns,12
morwong_tnl,position_lane_cycles,16
morwong_tnl,power_mw,114.311
morwong_tnl,setup_slack_ns,0.221894
morwong_tnl,synth_cells,28783
morwong_tnl,timed_endpoints,48663
morwong_tnl,wire_length_um,2.72176e+06
morwong_tnl_respin,bench_lanes,4
morwong_tnl_respin,bench_lit2_cycles_per_vertex,24.37
morwong_tnl_respin,bench_position_cycles_per_vertex,4
morwong_tnl_respin,bench_position_latency_cycles,24
morwong_tnl_respin,bench_small_draw_cycles,24
morwong_tnl_respin,cell_area_um2,517737
morwong_tnl_respin,core_area_um2,3.25279e+06
morwong_tnl_respin,die_area_um2,3.27554e+06
morwong_tnl_respin,excepted_endpoints,7074
morwong_tnl_respin,exceptions,34
morwong_tnl_respin,hold_slack_ns,0.113355
morwong_tnl_respin,lit2_lane_cycles,97.48
morwong_tnl_respin,max_delays_ns,12
morwong_tnl_respin,period_ns,12
morwong_tnl_respin,position_lane_cycles,16
morwong_tnl_respin,power_mw,114.317
morwong_tnl_respin,setup_slack_ns,0.22189
morwong_tnl_respin,synth_cells,28895
morwong_tnl_respin,timed_endpoints,48681
morwong_tnl_respin,wire_length_um,2.72399e+06
