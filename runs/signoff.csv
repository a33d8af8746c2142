name,figure,value
sce_tile,bench_throughput_pct,102.51
sce_tile,cell_area_um2,3671.2
sce_tile,core_area_um2,10795.9
sce_tile,die_area_um2,11022.4
sce_tile,excepted_endpoints,0
sce_tile,exceptions,4
sce_tile,hold_slack_ns,0.010459
sce_tile,period_ns,1
sce_tile,power_mw,66.7066
sce_tile,setup_slack_ns,0.038404
sce_tile,synth_cells,17502
sce_tile,timed_endpoints,19676
sce_tile,wire_length_um,151450
