# LEAF TRIM: USEFUL SKEW ON THE REGISTER-COPY HOPS
# Most of the top's hold buffers sit on register copies with 30 to 40 ps of data path: the settings
# pipeline of u_pkt_decoder (staged registers into pending) and u_sce_ctrl (pending into settings),
# 601 and 856 endpoints under the 10 ps margin on top-t10's tree stage. Their clocks come from
# separate gated trees, so the 5% OCV on the clock path that launch and capture do not share
# costs about 45 ps, of which CRPR returns only the common part; the nominal skew between the
# trees is 0 to 5 ps (median), so balancing them better does not remove the buffers (top-t10,
# where every leaf group was trimmed to the median: 3,513 hold buffers against 3,361).
# Each hop copies a register into the next one under its own enable, so the capture tree can be
# earlier than the launch tree: the setup of a copy has some 900 ps to spare, and the registers
# launched by the earlier tree feed logic, not copies. The leaf groups under the gates named in
# TOP_CTS_TRIM_OFFSETS are set that many ps from their clock's median register arrival at FF (the
# staged registers 10 ps late, the settings registers 10 ps early), and the offset is scaled by the
# ratio of the medians at SS. A group is moved without moving a cell: the threshold flavour of its
# delay buffers and of its driver is swapped (RVT is slower than LVT, more so at SS, and SLVT
# faster), and delay buffers are taken out, which leaves a gap. Swaps and removals change the two
# corners in different proportions, so together they reach a point at both. The cost of a choice
# is the larger of the SS error and TOP_CTS_TRIM_FF_WEIGHT times the FF error, since hold binds at
# FF. The steps are measured on the design first. With TOP_CTS_TRIM_ONLY_OFFSETS set to 0 every
# leaf group is trimmed to the median (top-t10). See runs/top-t10.rst.
# Needs the corners slow and fast loaded and the clock wire set; leaves the parasitics estimated.
set trim_weight $::env(TOP_CTS_TRIM_FF_WEIGHT)
set trim_block [ord::get_db_block]

proc trim_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base flavour]} { return [list $base $flavour] }
  return {}
}

proc trim_set_flavour {inst flavour} {
  lassign [trim_flavour [[$inst getMaster] getName]] base
  set master [[ord::get_db] findMaster ${base}$flavour]
  if {$master eq "NULL"} { error "leaf_trim: no master ${base}$flavour" }
  $inst swapMaster $master
}

# The delay buffers in series ahead of a driver, nearest first.
proc trim_chain {driver} {
  set chain {}
  set inst $driver
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    set source [$net getFirstOutput]
    if {$loads != 1 || $source eq "NULL"} break
    set inst [$source getInst]
    if {![string match clkbuf_leaf_delay_* [$inst getName]]} break
    lappend chain $inst
  }
  return $chain
}

# {driver {clock registers slow_mean fast_mean}} for every buffer that drives registers.
proc trim_measure {} {
  estimate_parasitics -placement
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin by_corner} $pins {
      set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
      set name [$driver getName]
      if {![dict exists $sums $name]} { dict set sums $name [list $clock 0 0.0 0.0] }
      lassign [dict get $sums $name] clock count slow fast
      dict set sums $name [list $clock [incr count] \
        [expr {$slow + [sta::time_sta_ui [dict get $by_corner slow]]}] \
        [expr {$fast + [sta::time_sta_ui [dict get $by_corner fast]]}]]
    }
  }
  dict map {name figures} $sums {
    lassign $figures clock count slow fast
    list $clock $count [expr {$slow / $count}] [expr {$fast / $count}]
  }
}

proc trim_median {groups clock index} {
  set values {}
  set total 0
  dict for {name figures} $groups {
    if {[lindex $figures 0] ne $clock} continue
    lappend values [list [lindex $figures $index] [lindex $figures 1]]
    incr total [lindex $figures 1]
  }
  set counted 0
  foreach entry [lsort -real -index 0 $values] {
    incr counted [lindex $entry 1]
    if {2 * $counted >= $total} { return [lindex $entry 0] }
  }
}

proc trim_figures {groups} {
  set lines {}
  foreach clock {core_clk noc_clk} {
    foreach {corner index} {SS 2 FF 3} {
      set values {}
      dict for {name figures} $groups {
        if {[lindex $figures 0] eq $clock} { lappend values [list [lindex $figures $index] [lindex $figures 1]] }
      }
      if {![llength $values]} continue
      set values [lsort -real -index 0 $values]
      set total [tcl::mathop::+ {*}[lmap entry $values {lindex $entry 1}]]
      set counted 0
      set p5 {}
      foreach entry $values {
        incr counted [lindex $entry 1]
        if {$p5 eq "" && $counted >= 0.05 * $total} { set p5 [lindex $entry 0] }
        if {$counted >= 0.95 * $total} { set p95 [lindex $entry 0]; break }
      }
      lappend lines [format "%s %s groups %.1f to %.1f ps, registers p5 to p95 %.1f ps" $clock $corner \
        [lindex $values 0 0] [lindex $values end 0] [expr {$p95 - $p5}]]
    }
  }
  return $lines
}

# The clock gate above a driver, or "free".
proc trim_gate {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return free }
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL"} { return free }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
  }
}

# Offsets at FF from the clock's median for the groups under the gates named in
# TOP_CTS_TRIM_OFFSETS ({pattern ps ...}), the first pattern that matches the gate's name.
set trim_offsets $::env(TOP_CTS_TRIM_OFFSETS)
set trim_only $::env(TOP_CTS_TRIM_ONLY_OFFSETS)
set trim_offset_of {}

# The leaf groups that can be trimmed: a buffer driver of a known flavour.
set trim_groups [trim_measure]
set trim_leaves {}
dict for {name figures} $trim_groups {
  set inst [$trim_block findInst $name]
  if {[llength [trim_flavour [[$inst getMaster] getName]]] == 0} continue
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set gate [trim_gate $inst]
  set offset ""
  foreach {pattern ps} $trim_offsets {
    if {[string match $pattern $gate]} { set offset $ps; break }
  }
  if {$offset ne ""} { dict set trim_offset_of $name $offset }
  if {$trim_only && $offset eq ""} continue
  dict set trim_leaves $name [trim_chain $inst]
}
puts "leaf_trim: [dict size $trim_offset_of] groups have an offset"
if {$trim_only && [dict size $trim_offset_of] == 0} { error "leaf_trim: no group under the gates of TOP_CTS_TRIM_OFFSETS" }
foreach line [trim_figures $trim_groups] { puts "leaf_trim: before, $line" }
puts "leaf_trim: [dict size $trim_leaves] of [dict size $trim_groups] groups have a buffer driver, [tcl::mathop::+ {*}[lmap {name chain} $trim_leaves {llength $chain}]] delay buffers ahead of them"

# STEPS
# Five samples of 24 groups with delay buffers, one change each, measured in one timing update.
set samples {chain_R {} chain_SL {} remove {} driver_R {} driver_SL {}}
set kinds [dict keys $samples]
set index 0
foreach name [lsort [dict keys $trim_leaves]] {
  if {[llength [dict get $trim_leaves $name]] < 2} continue
  set kind [lindex $kinds [expr {$index % 5}]]
  if {[llength [dict get $samples $kind]] < 24} { dict lappend samples $kind $name }
  incr index
}
foreach kind $kinds {
  if {[llength [dict get $samples $kind]] < 24} { error "leaf_trim: too few groups with delay buffers to measure $kind" }
  foreach name [dict get $samples $kind] {
    set chain [dict get $trim_leaves $name]
    switch $kind {
      chain_R { trim_set_flavour [lindex $chain 0] R }
      chain_SL { trim_set_flavour [lindex $chain 0] SL }
      remove {
        remove_clock_buffer [lindex $chain 0]
        dict set trim_leaves $name [lrange $chain 1 end]
      }
      driver_R { trim_set_flavour [$trim_block findInst $name] R }
      driver_SL { trim_set_flavour [$trim_block findInst $name] SL }
    }
  }
}
set measured [trim_measure]
set steps {}
foreach kind $kinds {
  set slow 0.0
  set fast 0.0
  foreach name [dict get $samples $kind] {
    set slow [expr {$slow + [lindex [dict get $measured $name] 2] - [lindex [dict get $trim_groups $name] 2]}]
    set fast [expr {$fast + [lindex [dict get $measured $name] 3] - [lindex [dict get $trim_groups $name] 3]}]
  }
  dict set steps $kind [list [expr {$slow / 24}] [expr {$fast / 24}]]
  puts [format "leaf_trim: %s changes a group by %.1f ps at SS and %.1f ps at FF" $kind {*}[dict get $steps $kind]]
}

# The delay of a group's buffers against all LVT: {SS FF}.
proc trim_delay {chain driver} {
  global steps
  set slow 0.0
  set fast 0.0
  foreach inst $chain {
    lassign [trim_flavour [[$inst getMaster] getName]] -> flavour
    if {$flavour ne "L"} {
      lassign [dict get $steps chain_$flavour] step_slow step_fast
      set slow [expr {$slow + $step_slow}]
      set fast [expr {$fast + $step_fast}]
    }
  }
  lassign [dict get $steps remove] remove_slow remove_fast
  set slow [expr {$slow - [llength $chain] * $remove_slow}]
  set fast [expr {$fast - [llength $chain] * $remove_fast}]
  lassign [trim_flavour [[$driver getMaster] getName]] -> flavour
  if {$flavour ne "L"} {
    lassign [dict get $steps driver_$flavour] step_slow step_fast
    set slow [expr {$slow + $step_slow}]
    set fast [expr {$fast + $step_fast}]
  }
  list $slow $fast
}

# One pass: every group takes the cheapest of keeping 0 to 2 fewer delay buffers, with 0 to all of
# the kept ones in RVT or SLVT, and its driver in any flavour. A change must gain 0.5 ps of cost.
proc trim_pass {groups targets} {
  global trim_leaves trim_block trim_weight steps
  lassign [dict get $steps remove] remove_slow remove_fast
  set changed 0
  dict for {name chain} $trim_leaves {
    if {![dict exists $groups $name]} continue
    lassign [dict get $groups $name] clock count slow fast
    lassign [dict get $targets $clock] target_slow target_fast
    if {[dict exists $::trim_offset_of $name]} {
      set offset [dict get $::trim_offset_of $name]
      set target_slow [expr {$target_slow + $offset * $target_slow / $target_fast}]
      set target_fast [expr {$target_fast + $offset}]
    }
    set driver [$trim_block findInst $name]
    lassign [trim_delay $chain $driver] now_slow now_fast
    set base_slow [expr {$slow - $now_slow}]
    set base_fast [expr {$fast - $now_fast}]
    set best {}
    set best_cost inf
    set length [llength $chain]
    for {set kept $length} {$kept >= max(0, $length - 2)} {incr kept -1} {
      for {set rvt 0} {$rvt <= $kept} {incr rvt} {
        for {set slvt 0} {$rvt + $slvt <= $kept} {incr slvt} {
          foreach flavour {L R SL} {
            set new_slow [expr {$base_slow - $kept * $remove_slow + $rvt * [lindex [dict get $steps chain_R] 0] \
              + $slvt * [lindex [dict get $steps chain_SL] 0]}]
            set new_fast [expr {$base_fast - $kept * $remove_fast + $rvt * [lindex [dict get $steps chain_R] 1] \
              + $slvt * [lindex [dict get $steps chain_SL] 1]}]
            if {$flavour ne "L"} {
              set new_slow [expr {$new_slow + [lindex [dict get $steps driver_$flavour] 0]}]
              set new_fast [expr {$new_fast + [lindex [dict get $steps driver_$flavour] 1]}]
            }
            set cost [expr {max(abs($new_slow - $target_slow), $trim_weight * abs($new_fast - $target_fast))}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $kept $rvt $slvt $flavour]
            }
          }
        }
      }
    }
    set now_cost [expr {max(abs($slow - $target_slow), $trim_weight * abs($fast - $target_fast))}]
    if {$best_cost > $now_cost - 0.5} continue
    lassign $best kept rvt slvt flavour
    # Buffers come out nearest the driver first; the kept ones take RVT first, then SLVT.
    foreach inst [lrange $chain 0 [expr {$length - $kept - 1}]] { remove_clock_buffer $inst }
    set chain [lrange $chain [expr {$length - $kept}] end]
    set index 0
    foreach inst $chain {
      trim_set_flavour $inst [expr {$index < $rvt ? "R" : ($index < $rvt + $slvt ? "SL" : "L")}]
      incr index
    }
    trim_set_flavour $driver $flavour
    dict set trim_leaves $name $chain
    incr changed
  }
  return $changed
}

set trim_targets {}
foreach clock [lsort -unique [lmap {name figures} $measured {lindex $figures 0}]] {
  dict set trim_targets $clock [list [trim_median $measured $clock 2] [trim_median $measured $clock 3]]
  puts [format "leaf_trim: %s target %.1f ps at SS and %.1f ps at FF" $clock {*}[dict get $trim_targets $clock]]
}
set trim_groups $measured
foreach pass {1 2 3} {
  set changed [trim_pass $trim_groups $trim_targets]
  set trim_groups [trim_measure]
  puts "leaf_trim: pass $pass, $changed groups changed"
  foreach line [trim_figures $trim_groups] { puts "leaf_trim: after pass $pass, $line" }
  if {!$changed} break
}
