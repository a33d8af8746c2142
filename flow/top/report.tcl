set name $::env(REPORT_NAME)
set reports $::env(TOP_REPORTS)
file mkdir $reports
read_db $::env(REPORT_DB)
source $::env(TOP_FLOW_DIR)/libraries.tcl
read_sdc $::env(TOP_SDC)
source $::env(TECH_DIR)/wire_rc_top.tcl
estimate_parasitics -placement

# TIMING AT SS, FUNCTIONAL MODE
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
check_setup -verbose > $reports/${name}_check_setup.txt

set summary [open $reports/${name}_summary.txt w]
foreach clock {core_clk noc_clk} {
  set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -to [get_clocks $clock]] 0] slack]
  set total 0.0
  set failing [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $summary [format "%s_setup_wns_ps %.1f" $clock $worst]
  puts $summary [format "%s_setup_tns_ps %.1f" $clock $total]
  puts $summary [format "%s_failing_endpoints %d" $clock [llength $failing]]
}
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $summary [format "die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "cells %d" $cells]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "free_area_utilization_pct %.1f" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
close $summary
puts [read [open $reports/${name}_summary.txt]]

write_def $::env(TOP_RESULTS)/$name.def

# THRESHOLD FLAVOURS
source flow/tech/check_vt.tcl
