set top_dir $::env(TOP_RESULTS)
read_db $top_dir/2_floorplan.odb
source $::env(TOP_FLOW_DIR)/libraries.tcl
read_sdc $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TECH_DIR)/wire_rc_top.tcl
source $::env(TECH_DIR)/layers_top.tcl
source $::env(TOP_FLOW_DIR)/long_nets.tcl

# The flow leaves the scan enable free, so the shift paths between flops are timed too.
# test_mode stays low: free, it would put every flop behind the raw reset ports.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
# The top's cells fill a third to a half of the free rows, so they get no padding. Timing-driven
# placement keeps the die-wide reset and settings nets short enough for repair to close them.
set placement_options {}
if {$::env(TOP_GPL_TIMING)} { lappend placement_options -timing_driven }
global_placement -density $::env(TOP_PLACE_DENSITY) {*}$placement_options

# SCAN CHAINS
set ::scan_domains {core_clk 8 2 noc_clk 10 1}
set ::scan_column_width 8.0
set ::scan_first_stage {*u_sync_*.stage1*}
set ::scan_listing $::env(TOP_REPORTS)/scan_chains.txt
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

# CLOCK GATES BY PLACEMENT
# A gate whose registers lie in groups on both sides of a macro gets a copy for each far group, at
# that group's centre, fed by the same clock and enable. The window gate of g_wgt[1].u_wgt_reader
# has 22 registers beside its reader and 34 across u_tile0, 106 um away (top-r04); one gate for both
# clocked the far group last of all the top's registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_gap [expr {$::env(TOP_GATE_GROUP_GAP) * $dbu}]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  set groups {}
  set group {}
  set last {}
  foreach iterm $sinks {
    set x [lindex [$iterm getAvgXY] 1]
    if {$last ne "" && $x - $last > $group_gap} {
      lappend groups $group
      set group {}
    }
    lappend group $iterm
    set last $x
  }
  lappend groups $group
  if {[llength $groups] < 2} continue
  lassign [$gate getLocation] gate_x gate_y
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] -> x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    if {$count < $::env(TOP_GATE_GROUP_SIZE) || abs($centre_x - $gate_x) <= $group_gap} continue
    set name "[$gate getName]_group[incr index]"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {int($centre_x)}] [expr {int($centre_y)}]
    $clone setPlacementStatus PLACED
    incr clones
    puts [format "place: %s for %d of %d registers of %s, %.1f um from it" $name $count [llength $sinks] \
      [$gate getName] [expr {abs($centre_x - $gate_x) / double($dbu)}]]
  }
}
puts "place: $clones clock gates copied for far register groups"

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# One tie cell drives each load, since a shared constant net spans the die and breaks the slew
# limit at its far pins (41 loads on one tie-high net on top-r02).
foreach master {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 $master
}

# test_mode is constant in both modes, so repair would skip its net, which spans the die.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports test_mode]
size_long_net_buffers
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

# STAGE MARGIN
set margin_file [open $::env(TOP_REPORTS)/3_place_endpoints.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -scenes slow -sort_by_slack] {
  puts $margin_file [format "slow %s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $margin_file

write_db $top_dir/3_place.odb
