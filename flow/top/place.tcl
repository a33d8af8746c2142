set top_dir $::env(TOP_RESULTS)
read_db $top_dir/2_floorplan.odb
source $::env(TOP_FLOW_DIR)/libraries.tcl
read_sdc $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TECH_DIR)/wire_rc_top.tcl
source $::env(TECH_DIR)/layers_top.tcl

# The flow leaves the scan enable free, so the shift paths between flops are timed too.
# test_mode stays low: free, it would put every flop behind the raw reset ports.
unset_case_analysis [get_ports scan_en]

# WEST FENCE
# Over the tiles only M6 runs east to west, so every unit placed beside a far tile drags its
# settings and results across them. Where the rows west of u_tile0 hold the top's cells at up
# to 70%, the cells are fenced there, and only the repair buffers added later go east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fence_east [[[$block findInst u_tile0] getBBox] xMin]
set fence_area [expr {($fence_east - [$core xMin]) * double([$core dy]) / $dbu / $dbu}]
set movable {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {[[$inst getBBox] xMax] <= $fence_east} { set fence_area [expr {$fence_area - $area}] }
  } elseif {![$inst isFixed]} {
    lappend movable $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set fence_fill [expr {$cell_area / $fence_area}]
puts [format "west fence: %.0f um2 of cells in %.0f um2 of rows (%.0f%%)" $cell_area $fence_area [expr {100 * $fence_fill}]]
set group NULL
if {$fence_fill <= 0.70} {
  set region [odb::dbRegion_create $block west_logic]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [$core yMin] $fence_east [$core yMax]
  set group [odb::dbGroup_create $region west_logic]
  foreach inst $movable { $group addInst $inst }
} else {
  puts "west fence: left out, the cells would fill over 70% of the rows"
}

# The legalizer keeps cells that are not in the group out of the fence, so the port and repair
# buffers that land inside it join the group before each legalization.
proc join_fence {group fence_east} {
  if {$group eq "NULL"} return
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[[$inst getBBox] xMin] < $fence_east} { $group addInst $inst }
  }
}

# GLOBAL PLACEMENT
# The top's cells fill about half of the free rows, so they get no padding. Timing-driven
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

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design
join_fence $group $fence_east
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
join_fence $group $fence_east
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $top_dir/3_place.odb
