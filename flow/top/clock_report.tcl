# Arrivals at the top's registers, the RAMs' and the tiles' clock pins, and the tiles' registers taken
# as their pin's arrival plus the tile's register insertion, which its view session writes beside
# each Liberty view. The caller sets clock_stage.
set clock_file [open $::env(TOP_REPORTS)/${clock_stage}_clock.txt w]
set tile_libraries {slow TILE_LIB_SLOW fast TILE_LIB_FAST}

foreach clock {core_clk noc_clk} {
  dict for {corner figures} [register_arrivals $clock] {
    lassign $figures mean earliest latest count
    puts $clock_file [format "%s %s registers %d insertion_mean_ps %.1f min_ps %.1f max_ps %.1f spread_ps %.1f" \
      $corner $clock $count $mean $earliest $latest [expr {$latest - $earliest}]]
  }
}

set tile_registers {}
foreach master [::clock_arrival::macros] {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "is_clock == 1"] {
    # The tree stage estimates the tile trunk apart (::tile_pin_arrivals, from cts_repair.tcl).
    set by_corner [expr {[info exists ::tile_pin_arrivals] && [dict exists $::tile_pin_arrivals [get_full_name $pin]] ?
      [dict get $::tile_pin_arrivals [get_full_name $pin]] : [pin_arrival $pin core_clk]}]
    dict for {corner time} $by_corner {
      puts $clock_file [format "%s %s %s arrival_ps %.1f" $corner $master [get_full_name $pin] $time]
      if {$master eq "sce_tile"} {
        lassign [tile_insertion $::env([dict get $tile_libraries $corner])] mean earliest latest
        dict lappend tile_registers $corner [expr {$time + $earliest}] [expr {$time + $latest}]
      }
    }
  }
}

# Both levels together: the top's registers and the earliest and latest register of every tile.
dict for {corner figures} [register_arrivals core_clk] {
  lassign $figures mean earliest latest
  set tiles [dict get $tile_registers $corner]
  set low [tcl::mathfunc::min $earliest {*}$tiles]
  set high [tcl::mathfunc::max $latest {*}$tiles]
  puts $clock_file [format "%s core_clk both_levels min_ps %.1f max_ps %.1f skew_ps %.1f tile_registers %.1f to %.1f" \
    $corner $low $high [expr {$high - $low}] [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
}
close $clock_file
puts [read [open $::env(TOP_REPORTS)/${clock_stage}_clock.txt]]
report_clock_skew -digits 1 > $::env(TOP_REPORTS)/${clock_stage}_skew.txt
report_clock_skew -include_internal_latency -digits 1 >> $::env(TOP_REPORTS)/${clock_stage}_skew.txt
