set tile_dir $::env(TILE_DIR)
source flow/tile/load.tcl
read_db $tile_dir/5_1_grt.odb
source $tech_dir/wire_rc_tile.tcl
source $tech_dir/layers_tile.tcl
set_dont_use [join [split [string trim [read [open $tech_dir/dont_use.txt]]]]]
foreach {layer adjustment} $::env(TILE_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
read_sdc constraints/sce_tile_func.sdc

# FAST CORNER SLEW REPAIR
# With SS and FF loaded together OpenSTA flags no slew against the fast library's 320 ps, so
# this session loads FF alone. On the one net that failed sign-off at FF, extraction read
# 1.2 times the global-route estimate (331 against 275 ps), so the margin is 20%.
pin_access
global_route -congestion_report_file $tile_dir/reports/5_2_grt_congestion.rpt
estimate_parasitics -global_routing
puts "slew_fast: before repair"
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $::env(TILE_FAST_SLEW_MARGIN) -cap_margin $::env(TILE_FAST_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $tile_dir/reports/5_2_grt_congestion_slew.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "slew_fast: after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -min
report_tns -min

global_connect
write_guides $tile_dir/5_1_grt.guide
write_db $tile_dir/5_1_grt.odb
