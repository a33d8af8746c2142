set top_dir $::env(TOP_RESULTS)
read_db $top_dir/4_1_cts.odb
source $::env(TOP_FLOW_DIR)/libraries.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TECH_DIR)/wire_rc_top.tcl
source $::env(TECH_DIR)/layers_top.tcl
source $::env(TOP_FLOW_DIR)/clock_procs.tcl
# The clock is estimated with the wire fitted on extraction (TOP_CLOCK_TREE_RC in flow/top/top.mk):
# on M5's figures the top's registers read 25.8 ps late at SS and the level balance put the tiles
# late by as much again (top-r10, top-t07).
proc tree_wire_rc {} {
  lassign $::env(TOP_CLOCK_TREE_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}
tree_wire_rc
estimate_parasitics -placement

# The port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW_DIR)/repair_setup.tcl

source $::env(TOP_FLOW_DIR)/leaf_trim.tcl

# LEVEL BALANCE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_master $::env(TOP_CTS_DELAY_CELL)
set trunk_root [$block findInst clkbuf_tile_root]
set tree_loads {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk_root} { lappend tree_loads $iterm }
}
set drivers {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sce_tile" *] -filter "is_clock == 1"] {
  lappend drivers [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst] $pin
}
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] + 4 * $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# Both corners count here: the trunk is mostly wire and the delay buffers are cells, which scale
# apart from SS to FF. A timing update takes most of a minute, so the delay of one buffer is measured
# once at each corner, the buffer counts are chosen for the smaller error of the worse corner, and
# the result is measured again.
proc worst {errors} {
  tcl::mathfunc::max {*}[lmap {corner error} $errors {expr {abs($error)}}]
}

# The trunk is routed first and straight on M6 at global route, with a via stack at each buffer, so
# the tiles' arrivals are estimated with the trunk's fitted wire (TOP_CLOCK_TRUNK_RC), M6's C with
# more R: M6's own figures read the pins 8.7 ps early at SS and at FF on top-r10.
proc tile_arrivals {drivers} {
  lassign $::env(TOP_CLOCK_TRUNK_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  estimate_parasitics -placement
  set arrivals [lmap {driver pin} $drivers {pin_arrival $pin core_clk}]
  tree_wire_rc
  estimate_parasitics -placement
  return $arrivals
}

# The count of buffers, from -5 to 20, that brings the errors nearest to zero at the worse corner.
proc best_count {errors step} {
  set best 0
  set best_error [worst $errors]
  for {set count -5} {$count <= 20} {incr count} {
    set trial [dict map {corner error} $errors {expr {$error + $count * [dict get $step $corner]}}]
    if {[worst $trial] < $best_error} {
      set best $count
      set best_error [worst $trial]
    }
  }
  return $best
}

# Adds buffers ahead of the loads, or takes out those that the last rounds added there.
proc change_delay {prefix count loads} {
  global block delay_master dbu port_x port_y
  upvar #0 ${prefix}_count added
  if {![info exists added]} { set added 0 }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  for {} {$count > 0} {incr count -1} {
    buffer_loads ${prefix}_[incr added] $delay_master [expr {$x - 2 * $dbu}] $y [[lindex $loads 0] getNet] $loads
  }
  for {} {$count < 0 && $added > 0} {incr count} {
    remove_clock_buffer [$block findInst ${prefix}_$added]
    incr added -1
  }
}

proc tile_errors {arrivals reference} {
  lmap arrival $arrivals {dict map {corner time} $arrival {expr {$time - [dict get $reference $corner]}}}
}

# The delay of one buffer, measured ahead of the earliest tile's driver.
set arrivals [tile_arrivals $drivers]
set order [lsort -real -index 1 [lmap arrival $arrivals {list $arrival [dict get $arrival slow]}]]
set earliest [lsearch -exact $arrivals [lindex $order 0 0]]
set tile_loads {}
foreach {driver pin} $drivers { lappend tile_loads [list [$driver findITerm A]] }
change_delay clkbuf_tile${earliest}_delay 1 [lindex $tile_loads $earliest]
set measured [tile_arrivals $drivers]
set step [dict map {corner time} [lindex $measured $earliest] {
  expr {$time - [dict get [lindex $arrivals $earliest] $corner]}
}]
puts [format "cts: one delay buffer ahead of a tile driver adds %.1f ps at SS and %.1f ps at FF" \
  [dict get $step slow] [dict get $step fast]]

# The tiles' registers, at their pins' arrival plus the tile's own insertion at that corner, are
# brought to the mean of the top's registers. Delay buffers go ahead of the trunk if the tiles are
# early, and ahead of the top's trees if they are late.
# The insertion is the mean of the tile's register arrivals after its pin. The mean of the view's
# earliest and latest clock tree path put the tiles about 30 ps late in flat timing (top-r06).
set insertions {}
foreach {corner variable} {slow TILE_LIB_SLOW fast TILE_LIB_FAST} {
  dict set insertions $corner [lindex [tile_insertion $::env($variable)] 0]
}

proc balance_errors {arrivals insertions} {
  set errors {}
  dict for {corner figures} [register_arrivals core_clk] {
    set times [lmap arrival $arrivals {dict get $arrival $corner}]
    set tile_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] + [dict get $insertions $corner]}]
    dict set errors $corner [expr {[lindex $figures 0] - $tile_mean}]
  }
  return $errors
}

proc report_balance {label arrivals errors} {
  foreach arrival $arrivals pin [lmap {driver pin} $::drivers {get_full_name $pin}] {
    puts [format "cts: %s, %s %.1f ps at SS and %.1f ps at FF" $label $pin [dict get $arrival slow] [dict get $arrival fast]]
  }
  puts [format "cts: %s, tile registers %.1f ps at SS and %.1f ps at FF from the top's" $label \
    [expr {-[dict get $errors slow]}] [expr {-[dict get $errors fast]}]]
}

# Each round sets the nearer tiles' delay buffers against the latest tile, then the balance buffers,
# and legalizes the new buffers, which moves the arrivals by up to 30 ps. The next round corrects that.
set arrivals $measured
set reference [lindex $order end 0]
foreach round {1 2} {
  foreach errors [tile_errors $arrivals $reference] loads $tile_loads index {0 1 2 3} {
    change_delay clkbuf_tile${index}_delay [best_count $errors $step] $loads
  }
  set arrivals [tile_arrivals $drivers]
  set errors [balance_errors $arrivals $insertions]
  if {[dict get $errors slow] + [dict get $errors fast] > 0} {
    change_delay clkbuf_trunk_delay [best_count [dict map {corner time} $errors {expr {-$time}}] $step] \
      [list [$trunk_root findITerm A]]
  } else {
    change_delay clkbuf_tree_delay [best_count $errors $step] $tree_loads
  }
  estimate_parasitics -placement
  detailed_placement
  set arrivals [tile_arrivals $drivers]
  set reference [lindex [lsort -real -index 1 [lmap arrival $arrivals {list $arrival [dict get $arrival slow]}]] end 0]
  report_balance "round $round" $arrivals [balance_errors $arrivals $insertions]
}

# CLOCK TREE FIGURES
set ::tile_pin_arrivals {}
foreach arrival [tile_arrivals $drivers] {driver pin} $drivers {
  dict set ::tile_pin_arrivals [get_full_name $pin] $arrival
}
set clock_stage 4_cts
source $::env(TOP_FLOW_DIR)/clock_report.tcl
report_worst_slack -max
report_worst_slack -min

source $::env(TOP_FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement
report_worst_slack -min

# TIMING REPAIR
lock_clock_network {core_clk noc_clk}
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(TOP_CTS_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# STAGE MARGIN
set margin_file [open $::env(TOP_REPORTS)/4_cts_endpoints.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -scenes slow -sort_by_slack] {
  puts $margin_file [format "slow %s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $margin_file

global_connect
write_db $top_dir/4_cts.odb
