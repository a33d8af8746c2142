set top_dir $::env(TOP_RESULTS)
set reports $::env(TOP_REPORTS)
read_db $top_dir/5_1_grt.odb
source $::env(TOP_FLOW_DIR)/libraries.tcl
source $::env(TECH_DIR)/layers_top.tcl

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $top_dir/logs/5_route_maze.log -verbose 1
check_antennas -report_file $reports/5_route_antennas.txt
write_db $top_dir/5_route.odb
