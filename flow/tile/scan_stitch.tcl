set block [ord::get_db_block]
if {![info exists ::scan_chain_ids]} {
  set ::scan_chain_ids {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} { lappend ::scan_chain_ids $chain }
}
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {round($::scan_column_width * $dbu)}]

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

set candidates [$block getInsts]
if {[info exists ::scan_select]} {
  set candidates [lmap name $::scan_select {$block findInst $name}]
}
set flops {}
foreach inst $candidates {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $flops]} { error "scan_stitch: no scan flops" }
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double([llength $::scan_chain_ids])))}]

# ORDER
# The flops are split by y into one band per chain, the first chain the southmost. A chain
# runs east through the lower half of its band and back west through the upper half, column
# by column, so both of its ends are near the west edge where scan_in and scan_out are placed.
# SDFH has only QN, so every chain inverts.
set listing [open $::scan_listing a]
foreach chain $::scan_chain_ids {
  set index [lsearch $::scan_chain_ids $chain]
  set band [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [scan_serpentine [lrange $band 0 [expr {$half - 1}]] $column_width 0] \
    [scan_serpentine [lrange $band $half end] $column_width 1]]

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
  puts "scan_stitch: chain $chain has [llength $order] flops"
}
close $listing
