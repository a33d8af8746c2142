set tile_dir $::env(TILE_DIR)
set mode $::env(REPORT_MODE)
set corner $::env(LOAD_CORNER)
set name $::env(REPORT_NAME)_${mode}_$corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set reports $tile_dir/reports
file mkdir $reports
source flow/tile/load.tcl
read_db $::env(REPORT_DB)
read_sdc constraints/sce_tile_$mode.sdc
source $tech_dir/wire_rc_tile.tcl
estimate_parasitics -placement

# TIMING
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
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
set die [$block getDieArea]
set summary [open $reports/${name}_summary.txt w]
puts $summary [format "die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "cells %d" $cells]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
close $summary
puts [read [open $reports/${name}_summary.txt]]

write_def $tile_dir/$::env(REPORT_NAME).def

# THRESHOLD FLAVOURS
source flow/tech/check_vt.tcl
