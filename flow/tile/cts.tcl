set tile_dir $::env(TILE_DIR)
source flow/tile/load.tcl
read_db $tile_dir/3_place.odb
read_sdc constraints/sce_tile_func.sdc
source $tech_dir/wire_rc_tile.tcl
source $tech_dir/layers_tile.tcl
set_dont_use [join [split [string trim [read [open $tech_dir/dont_use.txt]]]]]
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder gives the register files a macro tree of their own, which reaches them well
# before the flops. Their clock pins are taken off the net here and hung on the flops' leaf nets
# once the tree stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    lappend macro_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_pins] / 2}] macro clock pins taken off the tree"

# CLOCK GATES
# An ICGx1 in RVT gives its subtree's root buffer 180 ps of slew at SS and scales from corner to
# corner unlike the tree's LVT buffers, so the gated registers drift against the free ones. Every
# gate gets the same function at four times the drive, in the first flavour.
set gate_master [[ord::get_db] findMaster $::env(TILE_CTS_GATE_CELL)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}

# CLOCK TREE
set buffers [string trim [read [open $tech_dir/cts_buffers.txt]]]
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] \
  -sink_clustering_enable \
  -sink_clustering_size $::env(TILE_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TILE_CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# LEAF NETS
# A leaf net is a tree buffer's output that drives no other tree buffer.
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
  return [list $best [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# A flop that the builder left on a trunk net is clocked 15 to 30 ps early, so it is moved to
# the nearest leaf net of its own tree.
set moved 0
proc is_tree_buffer {iterm buffers} {
  expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] in $buffers}
}
foreach net [$block getNets] {
  if {[is_tree_buffer [$net getFirstOutput] $buffers]} continue
  set feeds 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_tree_buffer $iterm $buffers]} { set feeds 1 }
  }
  if {!$feeds} continue
  set nets [tree_nets $net $buffers]
  set leaves [lmap entry $nets {expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]}}]
  foreach entry $nets {
    lassign $entry trunk leaf
    if {$leaf} continue
    foreach iterm [$trunk getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [nearest_leaf $iterm $leaves] target distance
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
}
puts "cts: $moved flops moved from trunk nets to leaf nets"

# A flop that the builder left on a leaf net of clock gates is clocked before the other registers
# of its gated clock, by 67 ps for u_act_buffer.lane_row[2] in tile-r05, so it moves to the nearest
# leaf net of the registers' tree of the same clock.
set moved 0
foreach net [$block getNets] {
  set registers_root [$block findNet "[$net getName]_regs"]
  if {$registers_root eq "NULL"} continue
  set register_leaves {}
  foreach entry [tree_nets $registers_root $buffers] {
    if {[lindex $entry 1]} { lappend register_leaves [lindex $entry 0] }
  }
  if {![llength $register_leaves]} continue
  foreach entry [tree_nets $net $buffers] {
    lassign $entry leaf_net leaf
    if {!$leaf || [lsearch -exact $register_leaves $leaf_net] >= 0} continue
    set flops {}
    set gates 0
    foreach iterm [$leaf_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        incr gates
      } elseif {[$master isSequential]} {
        lappend flops $iterm
      }
    }
    if {!$gates} continue
    foreach iterm $flops {
      lassign [nearest_leaf $iterm $register_leaves] target distance
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
}
puts "cts: $moved flops moved from clock gates' leaf nets to register leaf nets"

# MACRO CLOCK BUFFERS
# Each register file gets a clock buffer of its own, fed two levels above the leaf buffer nearest
# to it, so that it is clocked with the flops. Its clock pins load 25 fF each, which slowed a
# whole branch by up to 60 ps on a shared net.
proc tree_driver_input {net buffers} {
  set driver [$net getFirstOutput]
  if {![is_tree_buffer $driver $buffers]} { return $net }
  return [[[$driver getInst] findITerm A] getNet]
}
set macro_buffer [lindex $buffers 1]
set dbu [$block getDbUnitsPerMicron]
set macro_index 0
foreach {iterm net_name} $macro_pins {
  dict lappend macro_clocks [[$iterm getInst] getName] $iterm $net_name
}
dict for {macro entries} $macro_clocks {
  lassign $entries first net_name
  set root [$block findNet ${net_name}_regs]
  set leaves [lmap entry [tree_nets $root $buffers] {expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]}}]
  lassign [nearest_leaf $first $leaves] leaf distance
  set feed [tree_driver_input [tree_driver_input $leaf $buffers] $buffers]
  lassign [$first getAvgXY] -> pin_x pin_y
  set name clkbuf_macro_[incr macro_index]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] $name]
  $buffer setLocation [expr {$pin_x - 3 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach {iterm net_name} $entries {
    $iterm connect $net
  }
  puts [format "cts: %s clocked by %s from %s" $macro $name [$feed getName]]
}

estimate_parasitics -placement
detailed_placement
check_placement -verbose
write_db $tile_dir/4_1_cts.odb
