# The register arrivals come from the sign-off SDC helper, so the figures here are those that the
# port budgets count from. The caller sets clock_stage.
set clock_file [open $tile_dir/reports/${clock_stage}_clock.txt w]
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set times {}
dict for {pin by_corner} $arrivals {
  dict for {corner time} $by_corner { dict lappend times $corner [sta::time_sta_ui $time] }
}
dict for {corner values} $times {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $clock_file [format "%s registers %d insertion_mean_ps %.1f min_ps %.1f max_ps %.1f spread_ps %.1f" \
    $corner [llength $values] $mean [lindex $sorted 0] [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64" *] -filter "is_clock == 1"] {
  dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk] {
    puts $clock_file [format "%s macro %s arrival_ps %.1f" $corner [get_full_name $pin] [sta::time_sta_ui $time]]
  }
}
close $clock_file
puts [read [open $tile_dir/reports/${clock_stage}_clock.txt]]
report_clock_skew -digits 1 > $tile_dir/reports/${clock_stage}_skew.txt
report_clock_latency -digits 1 >> $tile_dir/reports/${clock_stage}_skew.txt
