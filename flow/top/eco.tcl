set top_dir $::env(TOP_RESULTS)
set reports $::env(TOP_REPORTS)
read_db $top_dir/5_route.odb
source $::env(TOP_FLOW_DIR)/libraries.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TECH_DIR)/wire_rc_top.tcl
source $::env(TECH_DIR)/layers_top.tcl
source $::env(TOP_FLOW_DIR)/clock_procs.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW_DIR)/repair_setup.tcl
lock_clock_network {core_clk noc_clk}
set block [ord::get_db_block]

# INCREMENTAL ROUTING
# The global router follows every change from here on, so that the unchanged nets keep their guides
# and only the changed nets get new ones.
foreach {layer adjustment} $::env(TOP_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# PARASITICS
# The routed nets are extracted once, into both corners. Nets that the repair changes are
# estimated from placement until the router has finished them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $top_dir/5_3_eco_extracted.spef
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/5_3_eco_extracted.spef
}
est::set_parasitics_src placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_electrical_before.txt

# SNAPSHOT
# Connections, masters and places before the repair, to count the nets that it changes and to
# keep every cell that it leaves alone where it stands.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# CLOCK LEAF SPLIT
# A leaf net of the tree is routed on M2 and M3, whose resistance sets the slew at its far registers.
# On top-r14, 45 registers of g_wgt[3].u_wgt_reader's gated clock lay within 17 um of their leaf
# buffer (BUFx16f), which the placer had left at the east end of the group: 21 ps of slew at the
# buffer became 68.1 ps at the far registers at TT, against the limit of 60 (runs/top-r14.rst). Every
# leaf net with a register clock pin over TOP_ECO_CLOCK_SLEW ps at either corner of the extraction
# is split: the half of its registers farthest from its buffer moves to a new buffer of the same
# master at their centre, fed by the net that feeds the leaf buffer, so that both halves keep the
# leaf's place in the tree. Until the router has finished them, the old leaf net keeps its extracted
# wire and the new one has none: estimating single nets beside the extraction either crashed the
# estimator or, once it was set up from placement first, stopped the repair (EST-0104).
set dbu [$block getDbUnitsPerMicron]
set slew_limit $::env(TOP_ECO_CLOCK_SLEW)
set leaf_slews {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $slew_limit} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set name [$net getName]
  if {![dict exists $leaf_slews $name] || [dict get $leaf_slews $name] < $slew} {
    dict set leaf_slews $name $slew
  }
}
set split 0
dict for {name slew} $leaf_slews {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  lassign [[$driver findITerm Y] getAvgXY] -> driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] -> x y
    lappend sinks [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
  }
  set far [lrange [lsort -real -index 1 $sinks] [expr {[llength $sinks] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign $entry iterm distance x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set master [$driver getMaster]
  set x [expr {$sum_x / [llength $far] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $far] - [$master getHeight] / 2}]
  $net setDoNotTouch 0
  $input setDoNotTouch 0
  set output [buffer_loads clkbuf_eco_split_[incr split] [$master getName] $x $y $input \
    [lmap entry $far {lindex $entry 0}]]
  foreach changed_net [list $net $input $output] {
    $changed_net setDoNotTouch 1
  }
  [$block findInst clkbuf_eco_split_$split] setDoNotTouch 1
  puts [format "eco: %s, %d registers, %.1f ps of clock slew: %d of them moved to clkbuf_eco_split_%d at %.2f, %.2f um" \
    $name [llength $sinks] $slew [llength $far] $split [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "eco: $split clock leaf nets split"
set after 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $after} { set after $slew }
}
puts [format "eco: worst register clock slew %.1f ps after the split (the split nets without new wire)" $after]

# ELECTRICAL REPAIR
# test_mode is free here, so that its own net, which spans the die, is repaired as well.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports test_mode]

# TIMING REPAIR
# The margins cover the second detailed route, which moves the slack of a block by up to 7 ps.
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_electrical_after.txt

# LEGALIZATION
# Only the new and the resized cells may move. Every other placed cell is locked for the legalizer
# and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name]} continue
  if {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {60 30}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] 1 }
  }
}
set report [open $reports/5_3_eco_nets.txt w]
puts $report [join [lsort [dict keys $changed]] \n]
close $report

# ROUTING
# The detailed router has no incremental mode here: on a routed database it routes every net again,
# over the old wires (top-e01) or against them (top-e02, top-e03). Every signal wire is therefore
# removed, and the router routes the die again inside the guides, which are those of global route
# for every net that the repair left alone.
# The changed nets get their layers as in global route (flow/top/global_route.tcl).
global_route -resistance_aware -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: [dict size $changed] nets changed by the repair, $removed nets routed again"
detailed_route -output_drc $reports/5_3_eco_drc.rpt -output_maze $top_dir/logs/5_3_eco_maze.log -verbose 1
check_antennas -report_file $reports/5_3_eco_antennas.txt
global_connect
write_db $top_dir/5_eco.odb
