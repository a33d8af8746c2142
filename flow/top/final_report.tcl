set top_dir $::env(TOP_RESULTS)
set reports $::env(TOP_REPORTS)
set mode $::env(REPORT_MODE)
set role $::env(TOP_CORNERS)
set name 6_final_${mode}_$role
set ::env(SIGNOFF_ROLE) $role
read_db $top_dir/final.odb
source $::env(TOP_FLOW_DIR)/libraries.tcl
source $::env(TOP_FLOW_DIR)/clock_procs.tcl
set ::clock_tree_built 1
read_sdc constraints/sce_top_$mode.sdc
read_spef $top_dir/final_$role.spef

# TIMING
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
set summary [open $reports/${name}_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
puts [read [open $reports/${name}_summary.txt]]

if {$mode eq "func"} {
  set clock_stage $name
  source $::env(TOP_FLOW_DIR)/clock_report.tcl

  # STAGE MARGIN
  set margin_file [open $reports/${name}_endpoints.txt w]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    puts $margin_file [format "%s %s %.1f" $role [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
  close $margin_file
}
