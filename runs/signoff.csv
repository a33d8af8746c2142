name,figure,value
sce_tile,bench_throughput_pct,102.51
sce_tile,cell_area_um2,3669.96
sce_tile,core_area_um2,10795.9
sce_tile,die_area_um2,11022.4
sce_tile,excepted_endpoints,0
sce_tile,exceptions,4
sce_tile,hold_slack_ns,0.006194
sce_tile,period_ns,1
sce_tile,power_mw,66.7148
sce_tile,setup_slack_ns,0.068595
sce_tile,synth_cells,17502
sce_tile,timed_endpoints,19676
sce_tile,wire_length_um,151547
sce_top,bench_throughput_pct,102.51
sce_top,cell_area_um2,9362.62
sce_top,core_area_um2,69284.2
sce_top,die_area_um2,70567.2
sce_top,excepted_endpoints,7070
sce_top,exceptions,26
sce_top,hold_slack_ns,0.005245
sce_top,max_delays_ns,12.25
sce_top,period_ns,1
sce_top,power_mw,311.561
sce_top,setup_slack_ns,0.015066
sce_top,synth_cells,49807
sce_top,timed_endpoints,45958
sce_top,wire_length_um,416501
