proc fail {message} {
  puts stderr "stage_slacks: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} { fail "missing or empty file $path" }
  return $path
}

# SETTINGS
set level [setting STAGE_LEVEL]
set stage [setting STAGE]
set database [need_file [setting STAGE_DB]]
set output [setting STAGE_OUT]
set mode [setting STAGE_MODE func]
if {$level ni {top tile}} { fail "STAGE_LEVEL must be top or tile, not $level" }
if {$stage ni {place cts grt final}} { fail "STAGE must be place, cts, grt or final, not $stage" }
if {$mode ni {func repair}} { fail "STAGE_MODE must be func or repair, not $mode" }
set tech_dir [setting TECH_DIR build/tech]
set wire_rc [need_file [setting STAGE_WIRE_RC $tech_dir/wire_rc_$level.tcl]]
set layers [need_file $tech_dir/layers_$level.tcl]
if {$level eq "top"} {
  set platform_dir [setting PLATFORM_DIR]
  setting TOP_FLOW_DIR
} else {
  set platform_dir [setting FLOW_HOME]/platforms/asap7
}
set db_dir [file dirname $database]
if {$stage eq "final"} {
  set spef_name [expr {$level eq "top" ? "final_slow.spef" : "final.spef"}]
  set spef [need_file [setting STAGE_SPEF $db_dir/$spef_name]]
}
set sdc [need_file [expr {$level eq "top" ? "constraints/sce_top_func.sdc" : "constraints/sce_tile_func.sdc"}]]
set started [clock milliseconds]
puts "stage_slacks: $level $stage ($mode) from $database"

# The sign-off reports time SS alone, and the repair sessions load SS and FF together. The corner
# count changes the register that the SDC picks as the port budgets' reference, so the mode sets it.
set ::env(SIGNOFF_ROLE) slow
if {$level eq "top"} {
  set ::env(TOP_CORNERS) [expr {$mode eq "func" ? "slow" : "slow fast"}]
  set scene_options {-scenes slow}
} elseif {$mode eq "func"} {
  set ::env(LOAD_CORNER) SS
  source flow/tile/load.tcl
  set scene_options {}
} else {
  source flow/tile/load_corners.tcl
  set scene_options {-scenes slow}
}

# DATABASE AND LIBRARIES
read_db $database
if {$level eq "top"} {
  source $::env(TOP_FLOW_DIR)/libraries.tcl
}

proc read_constraints {level mode sdc} {
  read_sdc $sdc
  if {$mode ne "repair"} return
  if {$level eq "top"} {
    source $::env(TOP_FLOW_DIR)/repair_setup.tcl
  } else {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
  }
}

# PARASITICS
# Each stage reads the SDC where its own script does, because the port budgets take their reference
# register from the clock arrivals at that moment: before any estimate at placement and at
# extraction, and after the placement estimate at clock tree and global route.
source $wire_rc
source $layers
switch $stage {
  place {
    read_constraints $level $mode $sdc
    estimate_parasitics -placement
  }
  cts {
    if {$level eq "top"} { set_wire_rc -clock -layer M5 }
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints $level $mode $sdc
    set_propagated_clock [all_clocks]
  }
  grt {
    source $platform_dir/openRoad/make_tracks.tcl
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints $level $mode $sdc
    set_propagated_clock [all_clocks]
    # The global routes are kept in the database. read_guides is left out because it replaces them
    # with guides that this OpenROAD can't estimate from (GRT-0008), and the timing then reads far
    # too well, 81 ps worst slack against 34 ps on tile-r04's 5_1_grt.odb.
    if {![grt::have_routes]} { fail "$database holds no global routes" }
    estimate_parasitics -global_routing
  }
  final {
    set ::clock_tree_built 1
    read_constraints $level $mode $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    report_parasitic_annotation
  }
}

# ENDPOINT SLACKS
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  {*}$scene_options -sort_by_slack]
if {![llength $paths]} { fail "no setup path was timed on $database" }
file mkdir [file dirname $output]
set endpoint_file [open $output w]
foreach path $paths {
  puts $endpoint_file [format "slow %s %.1f" [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
close $endpoint_file
puts [format "stage_slacks: %d endpoints, worst %.1f ps, written to %s in %.0f s" [llength $paths] \
  [get_property [lindex $paths 0] slack] $output [expr {([clock milliseconds] - $started) / 1000.0}]]
