set tile_dir $::env(TILE_DIR)
source flow/tile/load.tcl
read_db $tile_dir/3_1_global_place.odb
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

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_[lindex $flavours 0]
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -repair_tns 100 -max_utilization 75
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $tile_dir/3_place.odb
