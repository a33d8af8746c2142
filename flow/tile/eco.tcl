set tile_dir $::env(TILE_DIR)
source flow/tile/load_corners.tcl
read_db $tile_dir/5_route.odb
source $tech_dir/wire_rc_tile.tcl
source $tech_dir/layers_tile.tcl
set_dont_use [join [split [string trim [read [open $tech_dir/dont_use.txt]]]]]
foreach {layer adjustment} $::env(TILE_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set ::clock_tree_built 1
read_sdc constraints/sce_tile_func.sdc

# FANOUT LIMIT
# Sign-off at FF read 331 ps of slew, against 320 ps, on the far loads of one routed net of fanout
# 56, which the flow's own timing put well under the limit at every corner. Nets of that fanout are
# split here, so that no net relies on a margin that sign-off does not see.
set_max_fanout $::env(TILE_ECO_MAX_FANOUT) [current_design]
# REPAIR
# Only new buffers and resized cells may move, so every cell that is placed now is locked.
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental
estimate_parasitics -global_routing
repair_design
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# A net whose pins changed keeps wires to pins that it no longer has, so its wiring is dropped
# and routed again.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] != [llength [$net getITerms]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $tile_dir/reports/5_2_eco_drc.rpt -verbose 1
check_antennas -report_file $tile_dir/reports/5_2_eco_antennas.txt
write_db $tile_dir/5_2_eco.odb
