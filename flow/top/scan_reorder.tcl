# SCAN REORDER
# The chains were stitched by location before the tree existed, so most links joined flops under
# different leaf buffers. Such a link shares the clock path only down to a branch point some 250 ps
# above the leaves at FF, and the 5% OCV on the rest costs it about 25 ps of hold: after the tree,
# 10,088 endpoints were within the 10 ps hold margin and repair placed 10,175 buffers (top-c02).
# Each chain keeps its flops and its order of leaf groups, given by each group's first flop, but
# now runs through every group's flops together, so that only the links between groups lack
# the common path.
set block [ord::get_db_block]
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
  set order [concat {*}[dict values $groups]]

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
