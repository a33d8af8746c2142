set top_dir $::env(TOP_RESULTS)
read_db $top_dir/3_place.odb
source $::env(TOP_FLOW_DIR)/libraries.tcl
read_sdc $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TECH_DIR)/wire_rc_top.tcl
source $::env(TECH_DIR)/layers_top.tcl
source $::env(TOP_FLOW_DIR)/clock_procs.tcl

# The top's trees are short and stay on M4 and M5 like the tile's, so they are estimated on M5. Only
# the trunk to the tiles runs higher, where M5 is the pessimistic estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffers [string trim [read [open $::env(TECH_DIR)/cts_buffers.txt]]]

# MACRO CLOCK PINS
# Left on the net, the RAMs and tiles would get a macro tree of their own from the builder, clocked
# apart from the flops. They are taken off before the tree is built: the RAMs are hung on the register
# tree afterwards, and the tiles get a trunk of their own.
set tile_pins {}
set ram_pins {}
foreach master [::clock_arrival::macros] {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net_name [[$iterm getNet] getName]
    if {$master eq "sce_tile"} {
      lappend tile_pins [list $iterm $pin $net_name]
    } else {
      lappend ram_pins [list $iterm $pin $net_name]
    }
    $iterm disconnect
  }
}
puts "cts: [llength $ram_pins] RAM and [llength $tile_pins] tile clock pins taken off the tree"
if {[llength $tile_pins] != 4} { error "cts: expected 4 tile clock pins, found [llength $tile_pins]" }

# CLOCK GATES
# As in the tile, every ICGx1 (RVT) becomes the same gate at four times the drive in LVT, which scales
# with the tree's buffers from corner to corner.
set gate_master [[ord::get_db] findMaster $::env(TOP_CTS_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates on $::env(TOP_CTS_GATE_CELL)"

# CLOCK TREES
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] \
  -sink_clustering_enable \
  -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# TRUNK AND FAR FLOPS
# A flop that the builder leaves on a trunk net is clocked early, and one that it hangs on a leaf
# buffer far from it is clocked late on routed wire: one flop 160 um from its leaf buffer came out
# 70 ps late on global-route parasitics and slowed the flops beside that buffer (top-x01). Either
# moves to the nearest leaf net of its own tree when that leaf's buffer is within reach, and
# otherwise gets a buffer of its own beside it, fed by the nearest trunk net of the tree, which the
# leaf balance below delays. The builder's own leaf nets reach up to 40 um from their buffer, and
# a 23-register leaf of g_wgt[1].u_wgt_reader that reached 40 um gave 62.7 ps of clock slew at TT
# against 60 (top-so16), so the reach is 25 um. Clock gates are handled apart, below.
set reach [expr {25 * $dbu}]
set moved 0
set own 0
set far_flops {}
set far_gates {}
proc driver_distance {iterm net} {
  if {$net eq ""} { return inf }
  lassign [$iterm getAvgXY] -> pin_x pin_y
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  expr {abs($x - $pin_x) + abs($y - $pin_y)}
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
  set trunks {}
  foreach entry $nets {
    lassign $entry tree_net leaf
    if {!$leaf && [$tree_net getFirstOutput] ne "NULL"} { lappend trunks $tree_net }
  }
  foreach entry $nets {
    lassign $entry tree_net leaf
    foreach iterm [$tree_net getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        if {$leaf && [driver_distance $iterm $tree_net] > $reach} { lappend far_gates $iterm }
        continue
      }
      if {$leaf && [driver_distance $iterm $tree_net] <= $reach} continue
      set target [nearest_leaf $iterm $leaves]
      if {[driver_distance $iterm $target] <= $reach} {
        $iterm disconnect
        $iterm connect $target
        incr moved
        continue
      }
      set feed [nearest_leaf $iterm $trunks]
      if {$feed eq ""} { set feed $net }
      dict lappend far_flops [$feed getName] $iterm
      puts [format "cts: %s far from its tree, %.1f um from the nearest leaf buffer, fed by %s" \
        [[$iterm getInst] getName] [expr {[driver_distance $iterm $target] / double($dbu)}] [$feed getName]]
    }
  }
}

# The far flops of one feed net lie together (55 flops of g_wgt[1].u_wgt_reader's window gate beside
# u_tile0, 54 um and more from their tree, in top-g15). A buffer for each loaded the feed with one
# long wire a flop and clocked them 40 ps after the rest of their tree. They are grouped instead,
# up to the builder's cluster size within its cluster diameter of the group's first flop, and each
# group gets one buffer beside its centre, so the feed drives one long wire a group.
set group_size $::env(TOP_CTS_CLUSTER_SIZE)
set group_reach [expr {$::env(TOP_CTS_CLUSTER_DIAMETER) * $dbu}]
dict for {feed_name iterms} $far_flops {
  set feed [$block findNet $feed_name]
  set left [lsort -command {apply {{a b} {
    lassign [$a getAvgXY] -> ax ay
    lassign [$b getAvgXY] -> bx by
    expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0))}
  }}} $iterms]
  while {[llength $left]} {
    lassign [[lindex $left 0] getAvgXY] -> seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $left {
      lassign [$iterm getAvgXY] -> pin_x pin_y
      if {[llength $group] < $group_size && abs($pin_x - $seed_x) + abs($pin_y - $seed_y) <= $group_reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set left $rest
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] -> pin_x pin_y
      set sum_x [expr {$sum_x + $pin_x}]
      set sum_y [expr {$sum_y + $pin_y}]
    }
    set count [llength $group]
    buffer_loads clkbuf_far_flop_[incr own] [lindex $buffers 0] \
      [expr {$sum_x / $count - 2 * $dbu}] [expr {$sum_y / $count}] $feed $group
    puts "cts: clkbuf_far_flop_$own for $count far flops, fed by $feed_name"
  }
}
puts "cts: $moved flops moved to a nearer leaf net, $own buffers for the far flops"

# A clock gate stays at the depth where the builder put it, since the builder set the delay above
# it for its gated branch: moved to the nearest leaf, the gates came up to 80 ps late (top-t03). A
# gate far from its leaf buffer gets a copy of that buffer beside it, fed by the same net, so that
# the long wire is driven from one level up. Two window gates hung 107 and 112 um from their leaf
# buffer on top-r05, and their registers were the latest of the top.
set gate_buffers 0
foreach iterm $far_gates {
  set leaf_net [$iterm getNet]
  if {![is_tree_buffer [$leaf_net getFirstOutput] $buffers]} continue
  set leaf_driver [[$leaf_net getFirstOutput] getInst]
  set distance [expr {[driver_distance $iterm $leaf_net] / double($dbu)}]
  lassign [$iterm getAvgXY] -> pin_x pin_y
  buffer_loads clkbuf_far_gate_[incr gate_buffers] [[$leaf_driver getMaster] getName] \
    [expr {$pin_x - 2 * $dbu}] $pin_y [[$leaf_driver findITerm A] getNet] [list $iterm]
  puts [format "cts: %s %.1f um from its leaf buffer %s, which is copied beside it" \
    [[$iterm getInst] getName] $distance [$leaf_driver getName]]
}

# RAM CLOCKS
# Each RAM gets a buffer of its own, fed two levels above the leaf buffer nearest to it, as the
# tile's register files are.
set ram_buffer [lindex $buffers 1]
set index 0
foreach entry $ram_pins {
  lassign $entry iterm pin net_name
  set root [$block findNet ${net_name}_regs]
  if {$root eq "NULL"} { set root [$block findNet $net_name] }
  set leaf [nearest_leaf $iterm [tree_leaves $root $buffers]]
  set feed [tree_driver_input [tree_driver_input $leaf $buffers] $buffers]
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set net [clock_buffer clkbuf_ram_[incr index] $ram_buffer [expr {$pin_x - 3 * $dbu}] $pin_y $feed]
  $iterm connect $net
  puts "cts: [[$iterm getInst] getName] clocked from [$feed getName]"
}

# LONG TREE NETS
# The builder's level-one net of the core clock's gate tree ran 200 um from its driver to
# clkbuf_leaf_13_core_clk, over 255 um of M4 and M5. With the far gates' copies on it, it reached
# 0.40 ns of slew at SS against the limit of 0.32 (top-r06), and neither moving the copies (top-t04)
# nor shrinking them (top-t05) brought it down: the wire is the cause. The same limit as for signal
# wires holds here: a tree net whose farthest load lies more than TOP_MAX_WIRE_LENGTH from its driver
# gets a repeater of the driver's size halfway between the driver and the centre of its loads beyond
# half that length, and those loads move to it. The tile trunk is left alone: it has its own
# repeaters and runs on M6.
set net_reach [expr {$::env(TOP_MAX_WIRE_LENGTH) * $dbu}]
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {![is_tree_buffer $driver $buffers]} continue
  set driver_inst [$driver getInst]
  if {[string match clkbuf_tile_* [$driver_inst getName]]} continue
  lassign [$driver getAvgXY] -> x y
  set far {}
  set span 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    set span [expr {max($span, $distance)}]
    if {$distance > $net_reach / 2} { lappend far $iterm }
  }
  if {$span <= $net_reach} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set sum_x [expr {$sum_x + $pin_x}]
    set sum_y [expr {$sum_y + $pin_y}]
  }
  set count [llength $far]
  set repeater_x [expr {($x + $sum_x / $count) / 2}]
  set repeater_y [expr {($y + $sum_y / $count) / 2}]
  buffer_loads clkbuf_repeat_[incr repeaters] [[$driver_inst getMaster] getName] $repeater_x $repeater_y \
    $net $far
  puts [format "cts: %s reaches %.1f um from %s; clkbuf_repeat_%d at (%.1f, %.1f) takes its %d loads beyond %.1f um" \
    [$net getName] [expr {$span / double($dbu)}] [$driver_inst getName] $repeaters \
    [expr {$repeater_x / double($dbu)}] [expr {$repeater_y / double($dbu)}] $count [expr {$net_reach / 2.0 / $dbu}]]
}
puts "cts: $repeaters repeaters on long tree nets"

# LEAF BALANCE
# The builder leaves the top's leaf nets about 100 ps apart at SS, gated against free branches and
# near against far ones. Every leaf driver, and every RAM's buffer, whose registers are early gets
# delay buffers ahead of its clock input until they come within half a buffer of the target, the
# arrival that all but the latest few percent of the registers reach at SS.
set_propagated_clock [all_clocks]
set delay_master $::env(TOP_CTS_DELAY_CELL)

# A net that clocks registers beside gates or tree buffers first gets a buffer of its own for the
# registers, so that delay ahead of it moves those registers alone.
set split 0
set register_nets {}
dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  dict set register_nets [[[sta::sta_to_db_pin $pin] getNet] getName] 1
}
foreach name [dict keys $register_nets] {
  set net [$block findNet $name]
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } else {
      incr others
    }
  }
  if {!$others || ![llength $registers]} continue
  # The buffer stands at the registers' centre and is sized for their count: a BUFx4 at the first
  # register's place left some of these groups 80 ps late at FF (top-c01).
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] -> x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $registers]
  set master [lindex $buffers [expr {$count > 16 ? 2 : ($count > 4 ? 1 : 0)}]]
  buffer_loads clkbuf_leaf_split_[incr split] $master [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
    $net $registers
}
puts "cts: $split nets split between registers and other clock cells"

proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  return $input
}

# {driver {mean arrival, register count}} at the slow corner, the RAMs' buffers with their pins.
proc leaf_groups {ram_pins} {
  estimate_parasitics -placement
  set times {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    dict lappend times [$driver getName] [sta::time_sta_ui [dict get $by_corner slow]]
  }
  foreach entry $ram_pins {
    lassign $entry iterm pin
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    dict lappend times [$driver getName] [dict get [pin_arrival $pin core_clk] slow]
  }
  dict map {driver values} $times {
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]
  }
}

proc leaf_target {groups share} {
  set weighted {}
  dict for {driver figures} $groups {
    lappend weighted $figures
  }
  set total [tcl::mathop::+ {*}[lmap entry $weighted {lindex $entry 1}]]
  set counted 0
  foreach entry [lsort -real -index 0 $weighted] {
    lassign $entry mean count
    incr counted $count
    if {$counted >= $share * $total} break
  }
  return $mean
}

proc leaf_balance {passes target} {
  global block ram_pins delay_master dbu leaf_delays
  set step $::env(TOP_CTS_DELAY_STEP)
  set groups [leaf_groups $ram_pins]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set changed 0
    dict for {driver figures} $groups {
      lassign $figures mean
      set inst [$block findInst $driver]
      set count [expr {round(($target - $mean) / $step)}]
      set input [clock_input $inst]
      lassign [$inst getLocation] x y
      # A chain of delay buffers is laid out in a row west of the driver, half a buffer width apart, so
      # that legalization moves it little; piled on one point, chains were spread over tens of um.
      set width [[[ord::get_db] findMaster $delay_master] getWidth]
      for {set added 0} {$added < $count} {incr added} {
        set offset [expr {$dbu + ($added + 1) * 3 * $width / 2}]
        buffer_loads clkbuf_leaf_delay_[incr leaf_delays] $delay_master [expr {$x - $offset}] $y \
          [$input getNet] [list $input]
        incr changed
      }

      # One buffer too many comes out again.
      set feed [[$input getNet] getFirstOutput]
      if {$count < 0 && $feed ne "NULL" && [string match clkbuf_leaf_delay_* [[$feed getInst] getName]]} {
        remove_clock_buffer [$feed getInst]
        incr changed
      }
    }
    set groups [leaf_groups $ram_pins]
    set means [lmap {driver figures} $groups {lindex $figures 0}]
    puts [format "cts: leaf balance, %d changes, target %.1f ps, leaf means %.1f to %.1f ps" \
      $changed $target [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
    if {!$changed} break
  }
}

set leaf_delays 0
set target [leaf_target [leaf_groups $ram_pins] $::env(TOP_CTS_LEAF_SHARE)]
leaf_balance 3 $target

# TILE TRUNK
# The builder gives the gates and the free registers a tree each, both fed by the port. The port
# also feeds a trunk of repeaters east along the strip at the height of the tiles' clock pins, one
# in the channel west of each tile, and each tile's clock pin gets a buffer of its own there.
set root_net [[$block findBTerm core_clk] getNet]
set tree_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} { lappend tree_loads $iterm }
}
puts "cts: the core clock port feeds [llength $tree_loads] tree roots"

set tile_pins [lsort -command {apply {{a b} {
  expr {[lindex [[lindex $a 0] getAvgXY] 1] - [lindex [[lindex $b 0] getAvgXY] 1]}
}}} $tile_pins]
set trunk_master [lindex $buffers end]
set driver_master [lindex $buffers end-1]
set hop [expr {110 * $dbu}]

set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] + 4 * $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_in [clock_buffer clkbuf_tile_root $trunk_master $port_x $port_y $root_net]
set trunk_root [$block findInst clkbuf_tile_root]
set trunk $trunk_in
set x $port_x
set index 0
set drivers {}
foreach entry $tile_pins {
  lassign $entry iterm pin
  set tile_box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set target_x [expr {[$tile_box xMin] - 7 * $dbu}]
  while {$target_x - $x > $hop} {
    set x [expr {$x + $hop}]
    set trunk [clock_buffer clkbuf_tile_trunk_[incr index] $trunk_master $x $pin_y $trunk]
  }
  set x $target_x
  set trunk [clock_buffer clkbuf_tile_trunk_[incr index] $trunk_master $x $pin_y $trunk]
  set name clkbuf_[string map {. _} [[$iterm getInst] getName]]
  set net [clock_buffer $name $driver_master [expr {[$tile_box xMin] - 3 * $dbu}] $pin_y $trunk]
  $iterm connect $net
  lappend drivers [$block findInst $name] $pin
}

# The thousands of buffers above are legalized before the last leaf pass and the balance of the
# levels, which legalization would otherwise shift by some 30 ps.
estimate_parasitics -placement
detailed_placement
leaf_balance 2 $target
detailed_placement
check_placement -verbose
write_db $top_dir/4_1_cts.odb
