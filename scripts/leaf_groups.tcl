# Leaf groups of the top's core clock trees: for each driver of registers' clock pins, the count
# of registers, their mean clock arrival at each corner, the clock gate above it (or "free") and
# the number of cells between the port and it, so that the tree stage's balance can be read by
# gated branch and corner.
#   LEAF_DB      database (a tree stage's 4_1_cts.odb or 4_cts.odb)
#   LEAF_OUT     output file (tab-separated, one line a leaf driver)
#   LEAF_SPEF    optional SPEF of LEAF_DB, read for every corner loaded (one corner a session then)
# with the flow's TOP_* and TILE_LIB_* settings; TOP_CORNERS names the corners, and the clock
# wire is TOP_CLOCK_TREE_RC's unless a SPEF is given.
foreach name {LEAF_DB LEAF_OUT TOP_CORNERS TOP_FLOW_DIR TECH_DIR TOP_SDC TOP_CLOCK_TREE_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "leaf_groups: $name is not set" }
}
read_db $::env(LEAF_DB)
source $::env(TOP_FLOW_DIR)/libraries.tcl
source $::env(TECH_DIR)/wire_rc_top.tcl
source $::env(TOP_FLOW_DIR)/clock_procs.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LEAF_SPEF)] && $::env(LEAF_SPEF) ne ""} {
  read_spef $::env(LEAF_SPEF)
  set parasitics "SPEF $::env(LEAF_SPEF)"
} else {
  lassign $::env(TOP_CLOCK_TREE_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wire R $resistance C $capacitance"
}

# The gate above a net's driver, and the cells between the port and the driver.
proc upstream {inst} {
  set depth 0
  set gate free
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    incr depth
    if {$gate eq "free" && [string match ICG* [[$inst getMaster] getName]]} { set gate [$inst getName] }
  }
  list $gate $depth
}

set groups {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin by_corner} $pins {
    set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set key [list $clock [$driver getName]]
    dict for {corner time} $by_corner {
      dict lappend groups $key $corner [sta::time_sta_ui $time]
    }
  }
}
set block [ord::get_db_block]
set out [open $::env(LEAF_OUT) w]
puts $out "# $::env(LEAF_DB), $parasitics, corners $::env(TOP_CORNERS)"
puts $out [join [list clock driver gate depth registers {*}[lmap corner $::env(TOP_CORNERS) {string cat ${corner}_mean_ps}]] \t]
dict for {key times} $groups {
  lassign $key clock driver
  lassign [upstream [$block findInst $driver]] gate depth
  set row [list $clock $driver $gate $depth]
  set count 0
  set means {}
  foreach corner $::env(TOP_CORNERS) {
    set values {}
    foreach {name time} $times { if {$name eq $corner} { lappend values $time } }
    if {![llength $values]} { error "leaf_groups: no $corner arrival for $driver" }
    set count [llength $values]
    lappend means [format %.1f [expr {[tcl::mathop::+ {*}$values] / $count}]]
  }
  puts $out [join [list {*}$row $count {*}$means] \t]
}
close $out
puts "leaf_groups: [dict size $groups] leaf drivers written to $::env(LEAF_OUT)"
