# SCAN REORDER
# The chains were stitched by location before the tree existed, so most links joined flops under
# different leaf buffers. Such a link shares the clock path only down to a branch point some 250 ps
# above the leaves at FF, and the 5% OCV on the rest costs it about 25 ps of hold: after the tree,
# 10,088 endpoints were within the 10 ps hold margin and repair placed 10,175 buffers (top-c02).
# Each chain keeps its flops but now runs through every group's flops together, so that only the
# links between groups lack the common path.
# The groups are chained from the chain's first flop on, each time to the unvisited group that is
# nearest once a link whose capture clock comes later than its launch at FF, where hold binds, is
# charged TOP_SCAN_SKEW_WEIGHT um a ps. In the order of each group's first flop, 69, 78 and 5 links
# of the top's three chains met a capture group more than 5 ps later than the launch group; in this
# order 1, 0 and 0 do, for 2,215 um more scan wire and 219 fewer hold buffers at the tree stage
# (top-t09, runs/top-t09.rst).
set block [ord::get_db_block]
set group_arrival {}
foreach clock {core_clk noc_clk} {
  dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set corner [expr {[dict exists $by_corner fast] ? "fast" : [lindex [dict keys $by_corner] 0]}]
    dict set group_arrival [[sta::sta_to_db_pin $pin] getInst] [sta::time_sta_ui [dict get $by_corner $corner]]
  }
}
proc group_mean {insts} {
  set times {}
  foreach inst $insts {
    if {[dict exists $::group_arrival $inst]} { lappend times [dict get $::group_arrival $inst] }
  }
  if {![llength $times]} { error "scan_reorder: no clock arrival for [[lindex $insts 0] getName]" }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
proc group_centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# The groups' order, greedily from the first: distance in um plus the weight for each ps by which
# the next group's clock comes after the current one's.
proc skew_aware_order {group_list} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set weight $::env(TOP_SCAN_SKEW_WEIGHT)
  set left {}
  foreach insts $group_list {
    lappend left [list $insts [group_centre $insts] [group_mean $insts]]
  }
  set current [lindex $left 0]
  set left [lrange $left 1 end]
  set order [list [lindex $current 0]]
  while {[llength $left]} {
    lassign [lindex $current 1] x y
    set time [lindex $current 2]
    set best -1
    set best_cost inf
    set index 0
    foreach entry $left {
      lassign [lindex $entry 1] next_x next_y
      set cost [expr {(abs($next_x - $x) + abs($next_y - $y)) / double($dbu) + $weight * max(0.0, [lindex $entry 2] - $time)}]
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set current [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order [lindex $current 0]
  }
  return $order
}

# Length of the links between groups in um, and the links whose capture clock comes more than 5 ps
# after the launch at FF.
proc link_figures {group_list} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0.0
  set late 0
  foreach from [lrange $group_list 0 end-1] to [lrange $group_list 1 end] {
    lassign [[lindex $from end] getLocation] x y
    lassign [[lindex $to 0] getLocation] next_x next_y
    set length [expr {$length + (abs($next_x - $x) + abs($next_y - $y)) / double($dbu)}]
    if {[group_mean $to] - [group_mean $from] > 5} { incr late }
  }
  format "%.0f um between groups, %d links with the capture clock over 5 ps late" $length $late
}

set scan_first_stage {*u_sync_*.stage1*}
set chains {}
set file [open $::env(TOP_REPORTS)/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {![regexp {^(\d+) (\S+)$} $line -> chain name]} { error "scan_reorder: unread line '$line'" }
  dict lappend chains $chain $name
}
close $file

set listing [open $::env(TOP_REPORTS)/scan_chains_cts.txt w]
dict for {chain names} $chains {
  set groups {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan_reorder: $name of chain $chain is not in the design" }
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered [skew_aware_order [dict values $groups]]
  puts "scan_reorder: chain $chain, in the first flops' order [link_figures [dict values $groups]]"
  puts "scan_reorder: chain $chain, in the new order [link_figures $ordered]"
  set order [concat {*}$ordered]

  # A chain must not end on a synchronizer's first stage, whose output may be metastable.
  while {[string match $scan_first_stage [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # The port buffers stay between the ports and the chains, so a chain starts on the input
  # buffer's output and its new last flop drives the output buffer.
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set in_loads [$in_net getITerms]
  if {[llength $in_loads] == 1 && [string match BUF* [[[[lindex $in_loads 0] getInst] getMaster] getName]]} {
    set in_net [[[[lindex $in_loads 0] getInst] findITerm Y] getNet]
  }
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_driver [[$out_term getNet] getFirstOutput]
  set previous $in_net
  set links 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr links
    }
    set previous [[$inst findITerm QN] getNet]
    puts $listing "$chain [$inst getName]"
  }
  if {$out_driver ne "NULL" && [string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
    set out_input [[$out_driver getInst] findITerm A]
    if {[$out_input getNet] ne $previous} {
      $out_input disconnect
      $out_input connect $previous
    }
  } elseif {[$out_term getNet] ne $previous} {
    $out_term disconnect
    $out_term connect $previous
  }
  puts "scan_reorder: chain $chain, [llength $order] flops in [dict size $groups] leaf groups, $links links changed"
}
close $listing
