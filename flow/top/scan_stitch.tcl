# The top's own scan flops are stitched by location after global placement, in the tile's
# serpentine order, but each chain keeps to one clock domain: chains 8 and 9 through the core_clk
# flops (split by y), chain 10 through the noc_clk flops. The tile chains 0 to 7 already run from
# scan_in to scan_out through the tiles. SDFH has only QN, so every chain inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {round($::scan_column_width * $dbu)}]

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

proc scan_serpentine {flops column_width descending} {
  set columns {}
  foreach flop $flops {
    lassign $flop name x y
    dict lappend columns [expr {$x / $column_width}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $columns]]
  if {$descending} { set keys [lreverse $keys] }
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 2 [dict get $columns $key]]
    if {!$upward} { set column [lreverse $column] }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

# FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {core_clk noc_clk}} { error "scan_stitch: [$inst getName] is clocked from '$root'" }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAINS
set listing [open $::scan_listing w]
foreach {domain first count} $::scan_domains {
  set flops [lsort -integer -index 2 [dict get $domains $domain]]
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set band [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [scan_serpentine [lrange $band 0 [expr {$half - 1}]] $column_width 0] \
      [scan_serpentine [lrange $band $half end] $column_width 1]]

    # A chain must not end on a synchronizer's first stage, whose output may be metastable.
    while {[string match $::scan_first_stage [[lindex $order end 0] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_term connect $previous
    }
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
      puts $listing "$chain [$inst getName]"
    }

    # The RTL ties scan_out low. The port leaves the tie's net for the last flop's output.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_term getNet]
    if {$tie_net ne "NULL"} {
      $out_term disconnect
      if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
        odb::dbNet_destroy $tie_net
      } elseif {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    $out_term connect $previous
    puts "scan_stitch: chain $chain on $domain has [llength $order] flops"
  }
}
close $listing
