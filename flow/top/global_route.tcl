set top_dir $::env(TOP_RESULTS)
set reports $::env(TOP_REPORTS)
read_db $top_dir/4_cts.odb
source $::env(TOP_FLOW_DIR)/libraries.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TECH_DIR)/wire_rc_top.tcl
source $::env(TECH_DIR)/layers_top.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source $::env(TOP_FLOW_DIR)/clock_procs.tcl
source $::env(TOP_FLOW_DIR)/long_nets.tcl
foreach {layer adjustment} $::env(TOP_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW_DIR)/repair_setup.tcl
lock_clock_network {core_clk noc_clk}

# GLOBAL ROUTE
# Overflow stops the stage, since detailed routing would only carry it on. Pin access is left to
# the detailed router, since at this size it costs some 20 minutes on four threads each time.
set route_options [expr {$::env(TOP_GRT_ROUTER) eq "cugr" ? "-use_cugr" : ""}]

# LAYERS OF LONG NETS
# Left to itself the router put a long net wherever it found room: on top-r06, 288 of the 926 nets
# that reach more than 75 um from their driver had over 30% of their guides on M2 and M3 (25,879 um
# on M2), where R is 2.5 times that of M6, and the worst signal slews of the top were such nets (a
# 190 um run on M2 and M3 into u_tile3, 0.330 ns at SS). The router's resistance-aware layer
# assignment left 93 such nets and 8,631 um on M2, and put 86,472 um on M6 against 57,935, with
# setup +81.2 ps and hold +9.0 ps at the end of the stage against +66.4 and +0.7 ps (top-t06a,
# runs/top-r07.rst). Setting the layers of the long nets in an incremental round changed nothing
# (top-t06b): the router keeps the layer range of its first route.
set route_layers -resistance_aware

# TRUNK FIRST
# The tile trunk is routed alone on M6 and M7 before any other net, so that each hop gets a straight
# run of M6. Routed among the signals it took what was left: 91 um of M7 on one 108 um hop (top-r05).
# Every other net is cut to one pin for that route, which the router skips, and joined again before
# an incremental route of the rest.
set block [ord::get_db_block]
set trunk {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name eq "clkbuf_tile_root" || [string match clkbuf_tile_trunk_* $name] || [regexp {^clkbuf_u_tile\d$} $name]} {
    dict set trunk [[[$inst findITerm Y] getNet] getName] 1
  }
}
set cut {}
set locked {}
set locked_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend locked_insts $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $trunk [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend locked $net
  }
  set iterms [$net getITerms]
  set keep [expr {[llength [$net getBTerms]] ? 0 : 1}]
  if {[llength $iterms] <= $keep} continue
  foreach iterm [lrange $iterms $keep end] {
    $iterm disconnect
    lappend cut $iterm $net
  }
}
puts "global_route: [dict size $trunk] trunk nets routed first, [expr {[llength $cut] / 2}] pins cut"
set_routing_layers -signal M2-M7 -clock M6-M7
global_route $route_layers -congestion_report_file $reports/5_1_grt_congestion_trunk.rpt
global_route -start_incremental
foreach {iterm net} $cut {
  $iterm connect $net
}
foreach net $locked {
  $net setDoNotTouch 1
}
foreach inst $locked_insts {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
source $::env(TECH_DIR)/layers_top.tcl
global_route $route_layers -end_incremental -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Repair buffers on nets that cross the tiles land on them, up to half a tile (48 um) from the
# nearest free row, beyond the legalizer's default reach.
set legal_reach {60 30}

# The margin covers the nets that the global route reads short: on top-r02, extraction put the
# drain wires from u_tile3 27% over the slew limit where this repair had passed them.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(TOP_GRT_SLEW_MARGIN) \
  -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports test_mode]
size_long_net_buffers
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route $route_layers -end_incremental -congestion_report_file $reports/5_1_grt_congestion_design.rpt {*}$route_options
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TOP_GRT_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 40
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route $route_layers -end_incremental -congestion_report_file $reports/5_1_grt_congestion_timing.rpt {*}$route_options

# ANTENNAS
# Diodes may go on clock nets, and global_connect skips dont-touch cells, so the tree's dont-touch
# marks are taken off here. Its cells stay FIRM.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
global_connect
repair_antennas
check_placement -verbose

estimate_parasitics -global_routing
set clock_stage 5_1_grt
source $::env(TOP_FLOW_DIR)/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns

# STAGE MARGIN
set margin_file [open $reports/5_1_grt_endpoints.txt w]
foreach scene {slow fast} {
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -scenes $scene -sort_by_slack] {
    puts $margin_file [format "%s %s %.1f" $scene [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
close $margin_file

global_connect
write_guides $top_dir/5_1_grt.guide
write_db $top_dir/5_1_grt.odb
