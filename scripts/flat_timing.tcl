proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

if {![info exists ::env(FLAT_CORNER)] || $::env(FLAT_CORNER) ni {SS FF}} {
  fail "FLAT_CORNER must be SS (setup) or FF (hold)"
}
set corner $::env(FLAT_CORNER)
set role [dict get {SS slow FF fast} $corner]
set check [dict get {SS max FF min} $corner]
set check_name [dict get {max setup min hold} $check]
set design [setting FLAT_DESIGN sce_top]
set netlists [setting FLAT_NETLISTS "build/top/final.v build/tile/final.v"]
set spef [setting FLAT_SPEF build/top/final.spef]
set block_spef [setting FLAT_BLOCK_SPEF build/tile/final.spef]
set blocks [setting FLAT_BLOCKS "u_tile0 u_tile1 u_tile2 u_tile3"]
set sdc [setting FLAT_SDC constraints/sce_top_func.sdc]
set clock_name [setting FLAT_CLOCK core_clk]
set skew_limit [setting FLAT_SKEW_LIMIT 100]
set reports [setting FLAT_REPORTS build/own/flat]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set flavours [setting FLAT_VT "LVT RVT SLVT"]

# INPUTS
set libraries {}
foreach vt $flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsearch -all -inline -not [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] *250407*]
    if {[llength $found] != 1} { fail "expected one $group $vt $corner Liberty file, found [llength $found]" }
    lappend libraries {*}$found
  }
}
lappend libraries $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeram_256x64.lib
set inputs [concat $libraries $netlists [list $spef $sdc]]
if {[llength $blocks]} { lappend inputs $block_spef }
set missing {}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} { lappend missing $path }
}
if {[llength $missing]} { fail "missing or empty: [join $missing {, }]" }

file mkdir $reports
set prefix $reports/flat_${design}_$corner
set summary_lines {}
proc summary {line} {
  lappend ::summary_lines $line
  puts $line
}
summary "flat_timing: $design at $corner ($role), $check_name"

# DESIGN
foreach path $libraries { read_liberty $path }
foreach path $netlists { read_verilog $path }

# Fill and tap cells have no Liberty view. Any other cell without one would drop out of timing.
set link_result [with_output_to_variable link_report [list link_design $design]]
puts $link_report
if {[catch {get_cells -quiet *} cells] || ![llength $cells]} { fail "$design did not link: $link_result" }
foreach {match cell} [regexp -all -inline {module (\S+) not found} $link_report] {
  if {![string match FILLER* $cell] && ![string match TAPCELL* $cell] && ![string match DECAP* $cell]} {
    fail "no Liberty view of $cell"
  }
}
foreach block $blocks {
  set instance [get_cells -quiet $block]
  if {![llength $instance] || [get_property $instance is_hierarchical] != 1} {
    fail "$block is no hierarchical instance of $design (is the block's netlist read?)"
  }
}

# PARASITICS
# Each copy of the block reads the block's own SPEF under its instance path. The annotation report
# is the only evidence that the names matched, so any driver left without parasitics fails the run.
read_spef $spef
foreach block $blocks { read_spef -path $block $block_spef }
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file [open $prefix.annotation.txt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
      -> unannotated listed partial]} {
  fail "no driver counts in the annotation report ($prefix.annotation.txt)"
}

# OpenRCX writes no net without wires, so a driver whose net reaches no other pin (an unused
# output, a dummy load of the tree) stays unannotated and is not counted against the run.
set listed [split [string trim $listed] \n]
if {[llength $listed] != $unannotated} { fail "the annotation report lists [llength $listed] of $unannotated drivers" }
set dangling 0
foreach name $listed {
  set pin [sta::find_pin [string trim $name]]
  if {$pin eq "NULL"} { fail "cannot find the unannotated driver $name" }
  set others 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[$connected next] ne $pin} { incr others }
  }
  $connected finish
  if {!$others} { incr dangling }
}
set unannotated [expr {$unannotated - $dangling}]
summary "parasitics: $unannotated unannotated and $partial partially annotated drivers, $dangling drivers without loads"
if {$unannotated || $partial} { fail "parasitics do not annotate every driver, see $prefix.annotation.txt" }

# CONSTRAINTS
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc $sdc
if {[info commands ::clock_arrival::latencies] eq ""} { fail "$sdc did not load the clock arrival helper" }
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} { fail "$sdc creates no clock $clock_name" }
if {![get_property $clock is_propagated]} { fail "$clock_name is not propagated" }

# The top's constraints derate only its own RAM. The register files inside the blocks have a typical
# view too, so they get the block constraints' derates here.
set register_file [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $register_file]} {
  if {$role eq "fast"} {
    set_timing_derate -early 0.7 -cell_delay $register_file
    set_timing_derate -late 1.1 -cell_delay $register_file
  } else {
    set_timing_derate -early 0.9 -cell_delay $register_file
    set_timing_derate -late 1.5 -cell_delay $register_file
    set_timing_derate -late 1.5 -cell_check $register_file
  }
}

# TIMING
set wns [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
summary [format "%s wns_ps %.1f tns_ps %.1f" $check_name $wns $tns]
report_checks -path_delay $check -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt

# BOUNDARY PATHS
# Paths through a block's pins, or through the design's ports when it has no blocks.
set crossings {}
if {[llength $blocks]} {
  foreach block $blocks {
    lappend crossings "into $block" [list -through [get_pins -filter "direction == input" $block/*]]
    lappend crossings "out of $block" [list -through [get_pins -filter "direction == output" $block/*]]
  }
} else {
  lappend crossings "from inputs" [list -from [all_inputs]] "to outputs" [list -to [all_outputs]]
}
close [open $prefix.boundary.txt w]
foreach {label through} $crossings {
  set paths [find_timing_paths -path_delay $check {*}$through -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    summary "boundary $label: no constrained path"
    continue
  }
  set path [lindex $paths 0]
  summary [format "boundary %s: slack_ps %.1f from %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set boundary_file [open $prefix.boundary.txt a]
  puts $boundary_file "# $label"
  close $boundary_file
  report_checks -path_delay $check {*}$through -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $prefix.boundary.txt
}

# CLOCK ARRIVALS
# Arrivals are the midpoint of early and late, taken with the sign-off helper that the port budgets use.
set arrivals {}
dict for {pin by_corner} [dict get [::clock_arrival::latencies] $clock_name] {
  dict for {name time} $by_corner { dict set arrivals [get_full_name $pin] [sta::time_sta_ui $time] }
}
set macro_pins [get_pins -quiet -hierarchical -filter "is_clock == 1" \
  -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]]
set macros 0
foreach pin $macro_pins {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock_name]} continue
  dict for {name time} [dict get $times $clock_name] { dict set arrivals [get_full_name $pin] [sta::time_sta_ui $time] }
  incr macros
}
if {![dict size $arrivals]} { fail "no $clock_name arrivals" }

set arrival_file [open $prefix.arrivals.txt w]
set parts [dict create top {}]
foreach block $blocks { dict set parts $block {} }
dict for {pin time} $arrivals {
  puts $arrival_file [format "%s %.1f" $pin $time]
  set part top
  foreach block $blocks {
    if {[string match $block/* $pin]} { set part $block }
  }
  dict lappend parts $part $time
}
close $arrival_file

set all_times [dict values $arrivals]
set low [tcl::mathfunc::min {*}$all_times]
set high [tcl::mathfunc::max {*}$all_times]
set empty {}
dict for {part times} $parts {
  if {![llength $times]} {
    summary "arrivals $part: none"
    lappend empty $part
    continue
  }
  set part_low [tcl::mathfunc::min {*}$times]
  set part_high [tcl::mathfunc::max {*}$times]
  summary [format "arrivals %s: pins %d min_ps %.1f max_ps %.1f spread_ps %.1f" $part [llength $times] \
    $part_low $part_high [expr {$part_high - $part_low}]]
}
set spread [expr {$high - $low}]
summary [format "arrivals all: pins %d (%d macro) min_ps %.1f max_ps %.1f spread_ps %.1f" \
  [llength $all_times] $macros $low $high $spread]

# VERDICT
set skew_ok [expr {$spread <= $skew_limit && ![llength $empty]}]
set timing_ok [expr {$wns >= 0}]
summary [format "skew %s (spread %.1f ps, limit %s ps%s)" [expr {$skew_ok ? "PASS" : "FAIL"}] $spread $skew_limit \
  [expr {[llength $empty] ? ", no $clock_name pin in [join $empty {, }]" : ""}]]
summary [format "%s %s (wns %.1f ps)" $check_name [expr {$timing_ok ? "PASS" : "FAIL"}] $wns]
set summary_file [open $prefix.summary.txt w]
puts $summary_file [join $summary_lines \n]
close $summary_file
if {!$skew_ok || !$timing_ok} { fail "see $prefix.summary.txt" }
puts "flat_timing: PASS"
