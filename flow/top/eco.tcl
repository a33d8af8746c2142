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
# The global router follows every change from here on, so that only the changed nets are routed
# again.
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_electrical_before.txt

# LATE REGISTERS
# A leaf net whose registers arrive more than TOP_ECO_CLOCK_SPREAD after the top's earliest register
# at SS loses its driving buffer, so that its registers join the buffer's input net one stage
# earlier. In top-r02 seven registers of one weight reader sat behind a split buffer at 598 ps,
# against 489 ps for the earliest.
set latest {}
dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set time [sta::time_sta_ui [dict get $by_corner slow]]
  if {![dict exists $latest $net] || $time > [dict get $latest $net]} { dict set latest $net $time }
}
set earliest [tcl::mathfunc::min {*}[dict values $latest]]
dict for {net time} $latest {
  if {$time <= $earliest + $::env(TOP_ECO_CLOCK_SPREAD)} continue
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  puts [format "eco: %s removed, its registers at %.1f ps (earliest %.1f ps) join %s" \
    [$driver getName] $time $earliest [$input getName]]
  foreach object [list $driver $net $input] { $object setDoNotTouch 0 }
  remove_clock_buffer $driver
  $input setDoNotTouch 1
}

# PORT BUFFERS
# A scan output that a flop drives directly takes back the idle buffer nearest to it, whose
# output drives nothing.
set idle_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} { lappend idle_buffers $inst }
}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set nearest ""
  foreach inst $idle_buffers {
    lassign [$inst getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} { error "eco: no idle buffer for [$bterm getName]" }
  set idle_buffers [lsearch -all -inline -not -exact $idle_buffers $nearest]
  set input [$nearest findITerm A]
  $input disconnect
  $input connect $net
  $bterm disconnect
  $bterm connect [[$nearest findITerm Y] getNet]
  puts "eco: [$bterm getName] buffered by [$nearest getName]"
}

# TIE CELLS
# One tie cell drives each load, since a shared constant net spans the die and breaks the slew
# limit at its far pins.
foreach master {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 $master
}

# ELECTRICAL REPAIR
# test_mode is free here, so that its own net, which spans the die, is repaired as well. The margin
# covers the estimate of the nets that the repair buffers: on top-r02 extraction put slews 27%
# above the limit on nets that repair at global route had passed.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports test_mode]

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_electrical_after.txt

# LEGALIZATION
# New cells stand where the repair put them, so the legalizer moves them into free sites nearby.
detailed_placement -max_displacement {60 30}
check_placement -verbose

# ROUTING
global_route -end_incremental
detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/5_3_eco_antennas.txt
global_connect
write_db $top_dir/5_eco.odb
