# INPUTS
foreach name {HOLD_DB HOLD_OUT TOP_CORNERS TOP_FLOW_DIR TECH_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "hold_buffers: $name is not set" }
}
set database $::env(HOLD_DB)
if {![file readable $database]} { error "hold_buffers: cannot read $database" }
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
set run_name [expr {[info exists ::env(HOLD_NAME)] ? $::env(HOLD_NAME) : [file rootname [file tail $database]]}]
set margin [expr {[info exists ::env(TOP_HOLD_MARGIN)] ? $::env(TOP_HOLD_MARGIN) : 10.0}]
set listing [expr {[info exists ::env(HOLD_BUFFERS)] ? $::env(HOLD_BUFFERS) : ""}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set timing_mode [expr {[info exists ::env(HOLD_TIMING)] ? $::env(HOLD_TIMING) : ($listing eq "" ? "unrepaired" : "as_is")}]
if {$timing_mode ni {unrepaired as_is}} { error "hold_buffers: HOLD_TIMING must be unrepaired or as_is, not $timing_mode" }
if {$listing ne "" && $timing_mode ne "as_is"} { error "hold_buffers: with HOLD_BUFFERS the database is timed as it is" }
if {$spef ne "" && $timing_mode ne "as_is"} {
  error "hold_buffers: HOLD_SPEF describes the nets with the buffers in place, so it needs HOLD_TIMING=as_is"
}

# With several corners each endpoint is taken at its worst one, as repair does. The SDC then
# applies the RAM derates of one role to all of them, as in the repair stages.
set corners $::env(TOP_CORNERS)
set tile_libs {slow TILE_LIB_SLOW typical TILE_LIB_TYPICAL fast TILE_LIB_FAST}
foreach corner $corners {
  if {![dict exists $tile_libs $corner]} { error "hold_buffers: unknown corner $corner" }
}
if {$spef ne "" && [llength $corners] != 1} { error "hold_buffers: HOLD_SPEF is read for one corner, and TOP_CORNERS names [llength $corners]" }

# DATABASE
if {[catch {read_db $database} message]} { error "hold_buffers: cannot load $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { error "hold_buffers: $database holds no block" }
source $::env(TOP_FLOW_DIR)/libraries.tcl
source $::env(TOP_FLOW_DIR)/clock_procs.tcl
set wire_rc [expr {[info exists ::env(HOLD_WIRE_RC)] ? $::env(HOLD_WIRE_RC) : "$::env(TECH_DIR)/wire_rc_top.tcl"}]
source $wire_rc
source $::env(TECH_DIR)/layers_top.tcl

# Without a SPEF the tree is estimated as the tree stage's repair does: on the clock wire of
# TOP_CLOCK_TREE_RC where it is set, on M5 otherwise (the flow before top-r11).
if {$spef ne ""} {
  read_spef -corner [lindex $corners 0] $spef
  set parasitics "SPEF $spef"
} elseif {[info exists ::env(TOP_CLOCK_TREE_RC)] && $::env(TOP_CLOCK_TREE_RC) ne ""} {
  lassign $::env(TOP_CLOCK_TREE_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  estimate_parasitics -placement
  set parasitics "placement estimate, [file tail $wire_rc], clock wire R $resistance C $capacitance"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, [file tail $wire_rc], clock on M5"
}

# Hold is timed as the repair saw it: scan enable free, test_mode low, RAM early derate 0.7.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/sce_top_func.sdc"}]
source $::env(TOP_FLOW_DIR)/repair_setup.tcl
sta::set_report_path_format full
sta::set_report_path_digits 3

# OCV derates of the SDC, which the clock paths carry too
set early_derate 0.95
set late_derate 1.05
set tile_insertion {}
foreach corner $corners {
  dict set tile_insertion $corner [lindex [tile_insertion $::env([dict get $tile_libs $corner])] 0]
}

# PIN HELPERS
proc pin_object {name} {
  if {[catch {sta::find_pin $name} pin] || $pin eq "NULL"} { return "" }
  return $pin
}

proc instance_part {name} {
  set slash [string last / $name]
  expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}
}

proc port_part {name} {
  string range $name [expr {[string last / $name] + 1}] end
}

proc hierarchy {name} {
  regexp {^[A-Za-z0-9_]+} $name top
  return $top
}

proc is_tile {instance} { string match u_tile* $instance }

proc pin_kind {name} {
  set instance [instance_part $name]
  if {$instance eq ""} { return port }
  if {[is_tile $instance]} { return "tile pin" }
  set master [[[sta::sta_to_db_pin [pin_object $name]] getInst] getMaster]
  if {[$master isBlock]} { return "RAM pin" }
  if {[string match ICG* [$master getName]]} { return "gate enable" }
  return "flop [port_part $name]"
}

# CLOCK BRANCHES
# A sink is labelled by the CTS tree it hangs from (the net behind the tree's clkbuf_0 root),
# with bus indices folded, or as a tile clock pin, a RAM clock or a port budget.
set branch_cache {}
proc clock_branch {name} {
  global branch_cache
  if {$name eq ""} { return "port budget" }
  if {[dict exists $branch_cache $name]} { return [dict get $branch_cache $name] }
  set pin [pin_object $name]
  if {$pin eq "" || [$pin is_top_level_port]} { return "port budget" }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set label ""
  if {[is_tile [instance_part $name]]} {
    set label "[instance_part $name] clock pin"
  } elseif {[[$inst getMaster] isBlock]} {
    set label "RAM clock"
  }
  set net [$iterm getNet]
  for {set depth 0} {$label eq "" && $net ne "NULL" && $depth < 100} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set label [$net getName]
      break
    }
    set cell [$driver getInst]
    if {[regexp {^clkbuf_0_(.+)$} [$cell getName] -> tree]} {
      set label "$tree tree"
      break
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    if {$input eq "NULL"} {
      set label [$cell getName]
      break
    }
    set net [$input getNet]
  }
  regsub -all {\\?\[\d+\\?\]} $label {[*]} label
  dict set branch_cache $name $label
  return $label
}

# PATH FACTS
# The launch and capture clock arrivals, CRPR and check are read from the full path report,
# which is the one place OpenSTA gives the launch clock latency of a port budget.
proc path_facts {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  set facts [dict create slack [get_property $path_end slack] \
    startpoint [get_full_name [get_property $path_end startpoint]] \
    endpoint [get_full_name [get_property $path_end endpoint]] \
    launch_clock "" launch_edge 0.0 launch_latency 0.0 launch_pin "" \
    capture_clock "" capture_edge 0.0 capture_latency 0.0 capture_pin "" \
    crpr 0.0 check 0.0 arrival 0.0 corner [lindex $::corners 0]]
  set side launch
  set wanted ""
  foreach line [split $text \n] {
    if {[regexp {^Corner: (\S+)} $line -> corner]} {
      dict set facts corner $corner
      continue
    }
    set delay 0.0
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(\S.*?)\s*$} $line -> delay time description]} {
      if {![regexp {^\s*(-?[\d.]+)\s+(\S.*?)\s*$} $line -> time description]} continue
    }
    if {$description eq "data required time"} break
    if {$description eq "data arrival time"} {
      dict set facts arrival $time
      set side capture
      continue
    }
    if {[regexp {^clock (\S+) \((?:rise|fall) edge\)$} $description -> clock]} {
      dict set facts ${side}_clock $clock
      dict set facts ${side}_edge $time
      set wanted $side
    } elseif {[string match "clock network delay*" $description]} {
      dict set facts ${side}_latency $delay
    } elseif {[string match "clock reconvergence pessimism*" $description]} {
      dict set facts crpr $delay
    } elseif {[regexp {^(library hold time|output external delay)} $description]} {
      dict set facts check $delay
    } elseif {[string match "input external delay*" $description]} {
      set wanted ""
    } elseif {$wanted ne "" && [regexp {^[\^v] (\S+) \(} $description -> pin]} {
      dict set facts ${wanted}_pin $pin
      set wanted ""
    }
  }

  # A tile launches through its clock pin, so the first tile output on the path is the pin it drives.
  dict set facts tile_output ""
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    lappend names $name
    if {[dict get $facts tile_output] eq "" && [is_tile [instance_part $name]] && [$pin is_driver]} {
      dict set facts tile_output $name
    }
  }
  dict set facts points $names
  return $facts
}

# Facts of the worst hold path to each endpoint, by endpoint name. They are read at once,
# because the next search frees the path ends of this one.
proc worst_paths {names {corner ""}} {
  set pins {}
  foreach name $names {
    set pin [pin_object $name]
    if {$pin ne ""} { lappend pins $pin }
  }
  set found {}
  if {![llength $pins]} { return $found }
  set scope [expr {$corner eq "" ? {} : [list -scenes $corner]}]
  foreach path_end [find_timing_paths -path_delay min -to $pins -group_path_count 1000000 -endpoint_path_count 1 {*}$scope] {
    dict set found [get_full_name [get_property $path_end endpoint]] [path_facts $path_end]
  }
  return $found
}

# CLASSES
set class_rules {
  "scan links"      "ends on a flop's SI pin, a scan_out port or a tile's scan_in pin, or starts at a scan_in port or a tile's scan_out pin"
  "top to tile"     "ends on any other input pin of a u_tile* instance"
  "drain"           "starts at a tile's drn_* pin, or ends in u_drain* or on a drain landing flop (drn_data*, drn_valid_landed*)"
  "tile to top"     "starts at any other pin of a u_tile* instance"
  "input FIFO"      "ends in u_in_fifo"
  "output FIFO"     "ends in u_out_fifo"
  "requantizers"    "ends in g_requant*"
  "other"           "named by the endpoint's top-level hierarchy, or the startpoint's where the endpoint is a port"
}

proc classify {startpoint endpoint tile_output} {
  set end_instance [instance_part $endpoint]
  set end_port [port_part $endpoint]
  set start_instance [instance_part $startpoint]
  set start_port [port_part $startpoint]
  set tile_port [port_part $tile_output]
  if {($end_instance ne "" && ![is_tile $end_instance] && $end_port eq "SI") \
      || ($end_instance eq "" && [string match {scan_out\[*} $end_port]) \
      || ([is_tile $end_instance] && [string match {scan_in\[*} $end_port]) \
      || ($start_instance eq "" && [string match {scan_in\[*} $start_port]) \
      || ($tile_output ne "" && [string match {scan_out\[*} $tile_port])} {
    return "scan links"
  }
  if {[is_tile $end_instance]} { return "top to tile" }
  if {($tile_output ne "" && [string match drn_* $tile_port]) || [string match u_drain* $end_instance] \
      || [regexp {^(drn_data|drn_valid_landed)\[} $end_instance]} {
    return "drain"
  }
  if {$tile_output ne "" || [is_tile $start_instance]} { return "tile to top" }
  set owner [expr {$end_instance ne "" ? $end_instance : $start_instance}]
  switch -glob -- $owner {
    u_in_fifo* { return "input FIFO" }
    u_out_fifo* { return "output FIFO" }
    g_requant* { return "requantizers" }
  }
  return "other: [expr {$owner eq "" ? "ports" : [hierarchy $owner]}]"
}

# HOLD BUFFERS
# Hold repair names its buffers hold<N>. Other repairs use their own prefixes (rebuffer, wire,
# place, input, output, load_slew), and the clock tree's buffers begin with clkbuf or delaybuf.
set buffers {}
set misnamed 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    incr misnamed
    continue
  }
  lappend buffers $inst
}
puts "hold_buffers: $database holds [llength $buffers] hold buffers, and $misnamed other cells named hold<N> were skipped"

set records {}
if {$listing eq ""} {
  if {![llength $buffers]} { error "hold_buffers: no hold buffers (hold<N>) in $database" }

  # The worst path to a buffer's only endpoint is taken when it runs through the buffer,
  # otherwise a search through the buffer's output, which costs some 0.2 s each.
  set fanout {}
  set all_endpoints {}
  foreach inst $buffers {
    set name [$inst getName]
    set endpoints [lsort -unique [lmap pin [get_fanout -from [pin_object $name/Y] -endpoints_only -flat] {get_full_name $pin}]]
    dict set fanout $name $endpoints
    lappend all_endpoints {*}$endpoints
  }
  set loaded_paths [worst_paths [lsort -unique $all_endpoints]]
  set searched 0
  foreach inst $buffers {
    set name [$inst getName]
    set endpoints [dict get $fanout $name]
    set facts ""
    if {[llength $endpoints] == 1 && [dict exists $loaded_paths [lindex $endpoints 0]]} {
      set candidate [dict get $loaded_paths [lindex $endpoints 0]]
      if {"$name/Y" in [dict get $candidate points]} { set facts $candidate }
    }
    if {$facts eq ""} {
      incr searched
      set path_end [lindex [find_timing_paths -path_delay min -through [pin_object $name/Y] \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end ne ""} { set facts [path_facts $path_end] }
    }
    if {$facts eq ""} {
      set startpoint -
      set endpoint [lindex $endpoints 0]
      set class [classify "" $endpoint ""]
    } else {
      set startpoint [dict get $facts startpoint]
      set endpoint [dict get $facts endpoint]
      set class [classify $startpoint $endpoint [dict get $facts tile_output]]
    }
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    lappend records [dict create buffer $name master [[$inst getMaster] getName] \
      x [format %.2f [expr {double($x) / $dbu}]] y [format %.2f [expr {double($y) / $dbu}]] \
      class $class startpoint $startpoint endpoint $endpoint endpoints $endpoints]
  }
  puts "hold_buffers: $searched buffers needed a search through their output"
} else {
  if {![file readable $listing]} { error "hold_buffers: cannot read $listing" }
  set file [open $listing]
  gets $file header
  if {[lindex [split $header \t] 0] ne "buffer"} { error "hold_buffers: $listing is no buffer listing" }
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name master x y class startpoint endpoint count endpoints
    lappend records [dict create buffer $name master $master x $x y $y class $class \
      startpoint $startpoint endpoint $endpoint endpoints $endpoints]
  }
  close $file
  if {![llength $records]} { error "hold_buffers: $listing lists no hold buffers" }
  if {[llength $buffers]} { puts "hold_buffers: note that $database already holds [llength $buffers] hold buffers" }
}

set buffer_file [open $out_dir/${run_name}_buffers.tsv w]
puts $buffer_file [join {buffer master x_um y_um class startpoint worst_endpoint endpoint_count endpoints} \t]
foreach record $records {
  puts $buffer_file [join [list {*}[lmap key {buffer master x y class startpoint endpoint} {dict get $record $key}] \
    [llength [dict get $record endpoints]] [dict get $record endpoints]] \t]
}
close $buffer_file

# TAKE OUT THE BUFFERS
# Each buffer's loads and ports go back to its input net, which gives the netlist that
# repair started from. The database on disk is left as it is.
proc take_out {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL"} { error "hold_buffers: [$inst getName] has no input net" }
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} { odb::dbNet_destroy $output }
}

if {$timing_mode eq "unrepaired"} {
  foreach inst $buffers { take_out $inst }
  estimate_parasitics -placement
  set timing_note "with the [llength $buffers] hold buffers taken out in the session"
} else {
  set timing_note "as loaded"
}

# ENDPOINT TIMING
set under_margin [llength [find_timing_paths -path_delay min -slack_max [expr {$margin - 1e-3}] \
  -group_path_count 1000000 -endpoint_path_count 1]]
set design_line [format "Design: worst hold slack %.2f ps, %d endpoints under the margin (%s)" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $under_margin $timing_note]
puts "hold_buffers: $design_line"
set endpoint_names {}
foreach record $records { lappend endpoint_names {*}[dict get $record endpoints] }
set endpoint_names [lsort -unique $endpoint_names]
set missing [llength [lmap name $endpoint_names {expr {[pin_object $name] eq "" ? $name : [continue]}}]]
set paths [worst_paths $endpoint_names]
if {![dict size $paths]} { error "hold_buffers: none of the [llength $endpoint_names] endpoints has a hold path in $database" }

# NOMINAL SKEW
# The part of the skew that a balanced tree can remove is the capture clock's arrival less the
# launch clock's with no OCV derate, read at each endpoint's worst corner in the same session with
# the derates taken off. Dividing the derated latencies by the derates does not give it: OpenSTA
# propagates early and late slews apart, and one leaf net's own launch and capture then read 15 ps
# apart at FF that way (top-t10). A port's launch latency is read from the worst path to the
# endpoint without derates, since it has no clock pin, and so is an output port's capture latency.
proc port_side {name} {
  if {$name eq ""} { return 1 }
  set pin [pin_object $name]
  expr {$pin eq "" || [$pin is_top_level_port]}
}
unset_timing_derate
# Each at the corner where the derated path was worst.
set port_paths {}
foreach corner $corners {
  set port_paths [dict merge $port_paths [worst_paths [lmap {name facts} $paths {
    expr {([port_side [dict get $facts launch_pin]] || [port_side [dict get $facts capture_pin]]) \
      && [dict get $facts corner] eq $corner ? $name : [continue]}
  }] $corner]]
}
proc port_latency {name side} {
  global port_paths
  if {![dict exists $port_paths $name]} { error "hold_buffers: no hold path to $name without derates" }
  dict get $port_paths $name ${side}_latency
}
set arrival_cache {}
proc nominal_arrival {name clock corner} {
  global arrival_cache
  set key [list $name $clock]
  if {![dict exists $arrival_cache $key]} {
    set pin [pin_object $name]
    if {$pin eq ""} { error "hold_buffers: clock pin $name not found" }
    if {[catch {pin_arrival $pin $clock} times]} { error "hold_buffers: no $clock arrival at $name: $times" }
    dict set arrival_cache $key $times
  }
  set times [dict get $arrival_cache $key]
  if {![dict exists $times $corner]} { error "hold_buffers: no $clock arrival at $name at $corner" }
  dict get $times $corner
}
set nominal_skews {}
dict for {name facts} $paths {
  set corner [dict get $facts corner]
  if {[port_side [dict get $facts capture_pin]]} {
    set capture [expr {[dict get $facts capture_edge] + [port_latency $name capture]}]
  } else {
    set capture [expr {[dict get $facts capture_edge] + [nominal_arrival [dict get $facts capture_pin] [dict get $facts capture_clock] $corner]}]
  }
  if {[port_side [dict get $facts launch_pin]]} {
    set launch [expr {[dict get $facts launch_edge] + [port_latency $name launch]}]
  } else {
    set launch [expr {[dict get $facts launch_edge] + [nominal_arrival [dict get $facts launch_pin] [dict get $facts launch_clock] $corner]}]
  }
  dict set nominal_skews $name [expr {$capture - $launch}]
}

set endpoint_facts {}
dict for {name facts} $paths {
  set skew [expr {[dict get $facts capture_edge] + [dict get $facts capture_latency] \
    - [dict get $facts launch_edge] - [dict get $facts launch_latency]}]
  set nominal [dict get $nominal_skews $name]

  # The tile's registers sit its own insertion behind its clock pin.
  set insertion [dict get $tile_insertion [dict get $facts corner]]
  set register_skew $skew
  if {[is_tile [instance_part [dict get $facts capture_pin]]]} {
    set register_skew [expr {$register_skew + $insertion}]
    set nominal [expr {$nominal + $insertion}]
  }
  if {[is_tile [instance_part [dict get $facts launch_pin]]]} {
    set register_skew [expr {$register_skew - $insertion}]
    set nominal [expr {$nominal - $insertion}]
  }
  set slack [dict get $facts slack]
  set need [expr {$margin - $slack}]
  if {$need <= 0} {
    set cause met
  } elseif {$nominal >= $need} {
    set cause skew
  } elseif {$nominal > 0} {
    set cause mixed
  } else {
    set cause "short path"
  }
  dict set facts skew $skew
  dict set facts register_skew $register_skew
  dict set facts nominal_skew $nominal
  dict set facts data_delay [expr {[dict get $facts arrival] - [dict get $facts launch_edge] - [dict get $facts launch_latency]}]
  dict set facts cause $cause
  dict set facts kind [pin_kind $name]
  dict set facts launch_branch [clock_branch [dict get $facts launch_pin]]
  dict set facts capture_branch [expr {[dict get $facts kind] eq "port" ? "port budget" : [clock_branch [dict get $facts capture_pin]]}]
  dict set facts cross_clock [expr {[dict get $facts launch_clock] ne [dict get $facts capture_clock]}]
  dict set endpoint_facts $name $facts
}

set endpoint_file [open $out_dir/${run_name}_endpoints.tsv w]
set columns {slack corner skew register_skew nominal_skew crpr check data_delay launch_latency capture_latency cause kind \
  startpoint launch_clock launch_branch capture_clock capture_branch}
puts $endpoint_file [join [list endpoint {*}$columns] \t]
dict for {name facts} $endpoint_facts {
  set row [list $name]
  foreach key $columns {
    set value [dict get $facts $key]
    lappend row [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
  }
  puts $endpoint_file [join $row \t]
}
close $endpoint_file

# SUMMARY
proc median {values} {
  if {![llength $values]} { return "-" }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} { return [format %.1f [lindex $sorted $middle]] }
  format %.1f [expr {([lindex $sorted $middle] + [lindex $sorted [expr {$middle - 1}]]) / 2.0}]
}

proc minimum {values} {
  expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}
}

set class_order {"scan links" "top to tile" "tile to top" "drain" "input FIFO" "output FIFO" "requantizers"}
set classes {}
foreach record $records { dict lappend classes [dict get $record class] $record }
set present [concat [lmap class $class_order {expr {[dict exists $classes $class] ? $class : [continue]}}] \
  [lsort [lmap class [dict keys $classes] {expr {$class in $class_order ? [continue] : $class}}]]]

set summary [open $out_dir/${run_name}_summary.txt w]
puts $summary "Hold buffers of $database at [join $corners " and "], [llength $records] buffers"
puts $summary "Buffers: cells named hold<N> with a BUF master[expr {$listing ne "" ? ", as listed in $listing" : ""}]"
puts $summary "Timing: $parasitics, $timing_note; scan enable free, test_mode 0, RAM early derate 0.7"
puts $summary "Tile insertion: [join [lmap {corner time} $tile_insertion {format "%.1f ps at %s" $time $corner}] ", "] (mean of the tile's register arrivals after its pin)"
puts $summary "Hold margin: $margin ps; endpoints not found in this database: $missing"
puts $summary $design_line
puts $summary ""
puts $summary "Class rules, first match on the worst hold path through the buffer:"
foreach {class rule} $class_rules { puts $summary [format "  %-14s %s" $class $rule] }
puts $summary ""
puts $summary "Skew is the capture clock arrival minus the launch clock arrival at the pins, as STA reports it."
puts $summary "Register skew adds the tile insertion on a tile's side. Nominal skew is the register skew"
puts $summary "timed again with the OCV derates ([expr {$early_derate}] early, [expr {$late_derate}] late) taken off, which is the part a"
puts $summary "balanced tree can remove. Cause: skew if the nominal skew covers the shortfall to the margin,"
puts $summary "mixed if it covers part of it, short path if it is zero or negative."
puts $summary ""

set header [format "%-24s %7s %9s %7s %8s %8s %8s %8s %8s %6s %6s %6s %5s" class buffers endpoints "<margin" \
  worst_ps med_ps skew_ps reg_ps nom_ps skew mixed short met]
puts $summary $header
puts $summary [string repeat - [string length $header]]
set class_endpoints {}
foreach class $present {
  set names [lsort -unique [concat {*}[lmap record [dict get $classes $class] {dict get $record endpoints}]]]
  set timed [lmap name $names {expr {[dict exists $endpoint_facts $name] ? $name : [continue]}}]
  dict set class_endpoints $class $timed
  set failing [lmap name $timed {expr {[dict get $endpoint_facts $name slack] < $margin ? $name : [continue]}}]
  set buffer_causes {skew 0 mixed 0 "short path" 0 met 0 untimed 0}
  foreach record [dict get $classes $class] {
    set worst ""
    foreach name [dict get $record endpoints] {
      if {![dict exists $endpoint_facts $name]} continue
      if {$worst eq "" || [dict get $endpoint_facts $name slack] < [dict get $endpoint_facts $worst slack]} { set worst $name }
    }
    dict incr buffer_causes [expr {$worst eq "" ? "untimed" : [dict get $endpoint_facts $worst cause]}]
  }
  set field {{key} {upvar endpoint_facts facts failing names; lmap name $names {dict get $facts $name $key}}}
  puts $summary [format "%-24s %7d %9d %7d %8s %8s %8s %8s %8s %6d %6d %6d %5d" $class [llength [dict get $classes $class]] \
    [llength $names] [llength $failing] [minimum [apply $field slack]] [median [apply $field slack]] \
    [median [apply $field skew]] [median [apply $field register_skew]] [median [apply $field nominal_skew]] \
    [dict get $buffer_causes skew] [dict get $buffer_causes mixed] [dict get $buffer_causes "short path"] \
    [expr {[dict get $buffer_causes met] + [dict get $buffer_causes untimed]}]]
}
puts $summary ""
puts $summary "Buffers are counted by the cause at the worst endpoint they serve. Slack and skew columns are"
puts $summary "medians over the endpoints under the margin, except worst_ps."
puts $summary ""

# BALANCE SENSITIVITY
set cleared {0 0 5 0 10 0}
foreach record $records {
  set worst ""
  foreach name [dict get $record endpoints] {
    if {![dict exists $endpoint_facts $name]} continue
    if {$worst eq "" || [dict get $endpoint_facts $name slack] < [dict get $endpoint_facts $worst slack]} { set worst $name }
  }
  if {$worst eq ""} continue
  set need [expr {$margin - [dict get $endpoint_facts $worst slack]}]
  if {$need <= 0} continue
  foreach residual [dict keys $cleared] {
    if {[dict get $endpoint_facts $worst nominal_skew] - $residual >= $need} { dict incr cleared $residual }
  }
}
puts $summary "Buffers whose worst endpoint would meet the margin if the tree left R ps of nominal skew there:"
puts $summary "  [join [lmap {residual count} $cleared {format "R = %d ps: %d" $residual $count}] ", "] of [llength $records]"
puts $summary ""

set bins {-1e9 -20 0 10 20 30 40 60 1e9}
set bin_labels {"<-20" "-20..0" "0..10" "10..20" "20..30" "30..40" "40..60" ">=60"}
foreach {key title} {skew "Skew term (ps) at the endpoints under the margin" \
    register_skew "Register skew (ps) at the endpoints under the margin" \
    nominal_skew "Nominal skew (ps) at the endpoints under the margin"} {
  puts $summary $title
  set header [format "%-24s" class]
  foreach label $bin_labels { append header [format " %7s" $label] }
  puts $summary $header
  foreach class $present {
    set line [format "%-24s" $class]
    set values [lmap name [dict get $class_endpoints $class] {
      expr {[dict get $endpoint_facts $name slack] < $margin ? [dict get $endpoint_facts $name $key] : [continue]}
    }]
    foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
      append line [format " %7d" [llength [lmap value $values {expr {$value >= $low && $value < $high ? 1 : [continue]}}]]]
    }
    puts $summary $line
  }
  puts $summary ""
}

puts $summary "Clock branches of the endpoints under the margin, launch -> capture, the four largest per class"
foreach class $present {
  set pairs {}
  foreach name [dict get $class_endpoints $class] {
    set facts [dict get $endpoint_facts $name]
    if {[dict get $facts slack] >= $margin} continue
    dict lappend pairs "[dict get $facts launch_branch] -> [dict get $facts capture_branch]" \
      [list [dict get $facts register_skew] [dict get $facts nominal_skew]]
  }
  puts $summary "  $class"
  set ranked [lsort -integer -decreasing -index 1 [lmap {pair values} $pairs {
    list $pair [llength $values] [median [lmap value $values {lindex $value 0}]] [median [lmap value $values {lindex $value 1}]]
  }]]
  foreach entry [lrange $ranked 0 3] {
    lassign $entry pair count skew nominal
    puts $summary [format "    %5d  register skew %6s ps, nominal %6s ps (medians)  %s" $count $skew $nominal $pair]
  }
}
puts $summary ""

puts $summary "Endpoint kinds, worst corners and cross-clock paths, endpoints under the margin"
foreach class $present {
  set kinds {}
  set worst_corners {}
  set crossing 0
  foreach name [dict get $class_endpoints $class] {
    if {[dict get $endpoint_facts $name slack] >= $margin} continue
    dict incr kinds [dict get $endpoint_facts $name kind]
    dict incr worst_corners [dict get $endpoint_facts $name corner]
    incr crossing [dict get $endpoint_facts $name cross_clock]
  }
  puts $summary [format "  %-24s %s; %s; cross-clock %d" $class [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "] \
    [join [lmap {corner count} $worst_corners {format "%s %d" $corner $count}] ", "] $crossing]
}
close $summary

set file [open $out_dir/${run_name}_summary.txt]
puts [read $file]
close $file
