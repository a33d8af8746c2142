# TREE WALKS
# A leaf net is a tree buffer's output that drives no other tree buffer.
proc is_tree_buffer {iterm buffers} {
  expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] in $buffers}
}

proc tree_nets {net buffers} {
  set found {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $buffers} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set leaf 0
    lappend found {*}[tree_nets $output $buffers]
  }
  lappend found [list $net $leaf]
  return $found
}

proc tree_leaves {net buffers} {
  lmap entry [tree_nets $net $buffers] {expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]}}
}

proc nearest_leaf {iterm leaves} {
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set best {}
  set best_distance inf
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc tree_driver_input {net buffers} {
  set driver [$net getFirstOutput]
  if {![is_tree_buffer $driver $buffers]} { return $net }
  return [[[$driver getInst] findITerm A] getNet]
}

# BUFFERS
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# A buffer between a net and the given loads, which move to its output.
proc buffer_loads {name master x y input loads} {
  set output [clock_buffer $name $master $x $y $input]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# Takes out the buffer that drives a net and joins its loads to its input.
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# ARRIVALS
# The midpoint of early and late arrival at a pin, in ps, by corner.
proc pin_arrival {pin clock} {
  sta::worst_slack_cmd max
  set found {}
  dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock] {
    dict set found $corner [sta::time_sta_ui $time]
  }
  return $found
}

# Mean, earliest and latest arrival at the top's own registers, in ps, by corner.
proc register_arrivals {clock} {
  set times {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict for {corner time} $by_corner { dict lappend times $corner [sta::time_sta_ui $time] }
  }
  set found {}
  dict for {corner values} $times {
    dict set found $corner [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $found
}

# The tile's own insertion from its clock pin, in ps: the mean, earliest and latest arrival at its
# registers, from the file that the tile's view session writes beside each Liberty view. The view's
# clock tree path arcs give only the earliest and latest sink, which is no measure of where the
# registers lie between them.
proc tile_insertion {liberty} {
  set path [file rootname $liberty]_insertion.txt
  if {![file isfile $path]} { error "$path is missing, so the tile's insertion is unknown" }
  set file [open $path]
  set found {}
  while {[gets $file line] >= 0} {
    if {[regexp {^core_clk registers (\d+) mean_ps ([-\d.]+) min_ps ([-\d.]+) max_ps ([-\d.]+)$} $line -> count mean earliest latest]} {
      set found [list $mean $earliest $latest]
    }
  }
  close $file
  if {![llength $found]} { error "$path has no core_clk line, so the tile's insertion is unknown" }
  return $found
}

# CLOCK NETWORK LOCK
# Once the tree is built and balanced, its cells and nets are kept from the repairs: legalizing the
# hold buffers moved every cell, spread the delay chains, and repair resized tree buffers, which
# together took the registers' arrivals from 87 to 344 ps of spread (top-g04). The walk starts at
# the clock ports and passes through buffers, inverters and clock gates; registers, RAMs and tiles
# end it. The cells are made FIRM, which the legalizer does not move; the nets and the buffers are
# marked dont-touch for the resizer. The clock gates are not, since their enables are data nets
# that repair may buffer, and a dont-touch gate stops that (RSZ-3006).
proc lock_clock_network {ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports { lappend nets [[$block findBTerm $port] getNet] }
  set seen {}
  set cells 0
  set locked_nets 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    $net setDoNotTouch 1
    incr locked_nets
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set gate [string match ICG* [$master getName]]
      if {[$master isSequential] && !$gate} continue
      if {$gate && [$iterm getMTerm] ne [$master findMTerm CLK]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend nets [$output getNet]
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
      }
      if {!$gate} { $inst setDoNotTouch 1 }
      incr cells
    }
  }
  puts "cts: $cells clock cells and $locked_nets clock nets locked"
}
