set tile_dir $::env(TILE_DIR)
source flow/tile/load.tcl
read_db $tile_dir/5_1_grt.odb
source $tech_dir/layers_tile.tcl

# DETAILED ROUTE
detailed_route -output_drc $tile_dir/reports/5_route_drc.rpt -output_maze $tile_dir/logs/5_route_maze.log \
  -verbose 1
check_antennas -report_file $tile_dir/reports/5_route_antennas.txt
write_db $tile_dir/5_route.odb
