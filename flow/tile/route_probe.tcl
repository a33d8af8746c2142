set tile_dir $::env(TILE_DIR)
source flow/tile/load.tcl
read_db $tile_dir/3_place.odb
read_sdc constraints/sce_tile_func.sdc
source $tech_dir/wire_rc_tile.tcl
source $tech_dir/layers_tile.tcl
source $platform/openRoad/make_tracks.tcl
set_global_routing_layer_adjustment M2-M5 0.25

# GLOBAL ROUTE
# There is no clock tree yet, so the clock nets are routed as plain nets and the figures are
# an early look at the pin channels only.
global_route -congestion_report_file $tile_dir/reports/route_probe_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
