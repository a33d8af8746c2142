set tile_dir $::env(TILE_DIR)
source flow/tile/load_corners.tcl
read_db $tile_dir/4_1_cts.odb
source $tech_dir/wire_rc_tile.tcl
source $tech_dir/layers_tile.tcl
set_dont_use [join [split [string trim [read [open $tech_dir/dont_use.txt]]]]]
estimate_parasitics -placement

# The port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/sce_tile_func.sdc

# The flow leaves the scan enable free, so the shift paths are timed and repaired too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# The scan enable settles within a 10 ns shift cycle, so its setup is relaxed to ten cycles
# here. Its hold check stays at the launch edge.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

# DELAY CHAINS
# The builder balances the free and the gated branches with chains of delay buffers at the slow
# corner only, which leaves the free registers, the input registers among them, 25 to 40 ps late
# at the fast corner. Each chain loses buffers while that brings its registers nearer to the
# mean at both corners.
proc chain_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend found {*}[chain_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[chain_registers $output] }
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc chain_offset {registers} {
  set arrivals {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] $by_corner
  }
  set offset 0
  foreach corner {slow fast} {
    set all [lmap {name by_corner} $arrivals {dict get $by_corner $corner}]
    set own [lmap name $registers {dict get $arrivals $name $corner}]
    set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set mean_own [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    set offset [expr {max($offset, abs([sta::time_sta_ui [expr {$mean_own - $mean_all}]]))}]
  }
  return $offset
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set ends_chain 1
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} { set ends_chain 0 }
  }
  if {$ends_chain} { lappend chain_ends [$inst getName] }
}
proc chain_driver {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} { return {} }
  return [$driver getInst]
}

foreach end $chain_ends {
  set registers [chain_registers [[[$block findInst $end] findITerm Y] getNet]]
  set offset [chain_offset $registers]
  while 1 {
    # The first buffer of the chain goes, and comes back if the registers move away from the mean.
    set first [$block findInst $end]
    while {[set driver [chain_driver $first]] ne ""} { set first $driver }
    if {[$first getName] eq $end} break
    set name [$first getName]
    set master [$first getMaster]
    lassign [$first getLocation] x y
    set orient [$first getOrient]
    set input [[$first findITerm A] getNet]
    set output [[$first findITerm Y] getNet]
    set output_name [$output getName]
    set loads {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    set trimmed [chain_offset $registers]
    puts [format "cts_repair: without %s the registers after %s are %.1f ps from the mean, against %.1f" \
      $name $end $trimmed $offset]
    if {$trimmed < $offset} {
      set offset $trimmed
      continue
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setOrient $orient
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    estimate_parasitics -placement
    break
  }
}

# CLOCK TREE FIGURES
set clock_stage 4_cts
source flow/tile/clock_report.tcl
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(TILE_CTS_SETUP_MARGIN) -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -max_utilization 75 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
write_db $tile_dir/4_cts.odb
