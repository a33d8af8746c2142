set tile_dir $::env(TILE_DIR)
source flow/tile/load_corners.tcl
read_db $tile_dir/4_cts.odb
source $tech_dir/wire_rc_tile.tcl
source $tech_dir/layers_tile.tcl
source $platform/openRoad/make_tracks.tcl
set_dont_use [join [split [string trim [read [open $tech_dir/dont_use.txt]]]]]
foreach {layer adjustment} $::env(TILE_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc constraints/sce_tile_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# The scan enable settles within a 10 ns shift cycle, so its setup is relaxed to ten cycles
# here. Its hold check stays at the launch edge.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

# GLOBAL ROUTE
# Overflow stops the stage, since detailed routing would only carry it on.
pin_access
global_route -congestion_report_file $tile_dir/reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $tile_dir/reports/5_1_grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TILE_GRT_SETUP_MARGIN) -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -max_utilization 75 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $tile_dir/reports/5_1_grt_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
set clock_stage 5_1_grt
source flow/tile/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns

# STAGE MARGIN
# Every endpoint's setup slack at each corner, for the comparison with the extracted layout.
set margin_file [open $tile_dir/reports/5_1_grt_endpoints.txt w]
foreach scene {slow fast} {
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -scenes $scene -sort_by_slack] {
    puts $margin_file [format "%s %s %.1f" $scene [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
close $margin_file

global_connect
write_guides $tile_dir/5_1_grt.guide
write_db $tile_dir/5_1_grt.odb
