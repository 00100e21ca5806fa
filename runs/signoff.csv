name,figure,value
gnn_tile,bench_agg_edges_per_cycle,1
gnn_tile,bench_agg_stream_edges_per_cycle,0.89
gnn_tile,bench_cycles,8035
gnn_tile,bench_xform_macs_per_cycle,128
gnn_tile,cell_area_um2,5252.55
gnn_tile,core_area_um2,8468.06
gnn_tile,die_area_um2,8680.35
gnn_tile,excepted_endpoints,0
gnn_tile,exceptions,4
gnn_tile,hold_slack_ns,0.009587
gnn_tile,period_ns,1
gnn_tile,power_mw,7.22334
gnn_tile,setup_slack_ns,0.013093
gnn_tile,synth_cells,27503
gnn_tile,timed_endpoints,28324
gnn_tile,wire_length_um,150591
gnn_top,bench_agg_edges_per_cycle,1
gnn_top,bench_agg_stream_edges_per_cycle,0.89
gnn_top,bench_cycles,8035
gnn_top,bench_egress_beats_per_cycle_backpressure,0.307
gnn_top,bench_xform_macs_per_cycle,128
gnn_top,cell_area_um2,8738.38
gnn_top,core_area_um2,271707
gnn_top,die_area_um2,273232
gnn_top,excepted_endpoints,1772
gnn_top,exceptions,14
gnn_top,hold_slack_ns,0.002068
gnn_top,max_delays_ns,1
gnn_top,multicycles,19
gnn_top,period_ns,1
gnn_top,power_mw,286.077
gnn_top,setup_slack_ns,0.001804
gnn_top,synth_cells,25897
gnn_top,timed_endpoints,43542
gnn_top,wire_length_um,1.55577e+06
