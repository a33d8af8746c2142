set tile_dir $::env(TILE_DIR)
source flow/tile/load.tcl
read_db $tile_dir/2_floorplan.odb
read_sdc constraints/sce_tile_func.sdc
source $tech_dir/wire_rc_tile.tcl
source $tech_dir/layers_tile.tcl
set_dont_use [join [split [string trim [read [open $tech_dir/dont_use.txt]]]]]

# The flow leaves the scan enable free, so the shift paths are timed and repaired too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# The scan enable settles within a 10 ns shift cycle, so its setup is relaxed to ten cycles
# here. Its hold check stays at the launch edge.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

# GLOBAL PLACEMENT
global_placement -density $::env(TILE_PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# SCAN CHAINS
set ::scan_chains 2
set ::scan_column_width 8.0
set ::scan_listing $tile_dir/scan_chains.txt
file delete $::scan_listing
source flow/tile/scan_stitch.tcl

global_connect
write_db $tile_dir/3_1_global_place.odb
