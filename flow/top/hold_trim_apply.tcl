# HOLD TRIM, APPLIED
# Applies the threshold voltage swaps that flow/top/hold_trim.tcl chose to the ECO's routed database,
# in a session without extraction, which would drop the router's patches. Every swap must find its
# instance on the master that the list names before it.
set top_dir $::env(TOP_RESULTS)
read_db $top_dir/5_eco.odb
set db [ord::get_db]
set block [ord::get_db_block]
set count 0
set channel [open $top_dir/5_4_trim_swaps.txt]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "trim: no instance $name" }
  set master [[$inst getMaster] getName]
  if {$master ne $from} { error "trim: $name is $master, the list expects $from" }
  set new [$db findMaster $to]
  if {$new eq "NULL"} { error "trim: no master $to" }
  $inst swapMaster $new
  incr count
  puts "trim: $name $from to $to"
}
close $channel
puts "trim: $count swaps applied"
write_db $top_dir/5_trim.odb
