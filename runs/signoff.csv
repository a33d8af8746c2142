name,figure,value
sce_tile,bench_throughput_pct,102.51
sce_tile,cell_area_um2,3670.82
sce_tile,core_area_um2,9978.2
sce_tile,die_area_um2,10196
sce_tile,excepted_endpoints,0
sce_tile,exceptions,4
sce_tile,hold_slack_ns,0.009788
sce_tile,period_ns,1
sce_tile,power_mw,66.6956
sce_tile,setup_slack_ns,0.046209
sce_tile,synth_cells,17502
sce_tile,timed_endpoints,19676
sce_tile,wire_length_um,151824
