set tile_dir $::env(TILE_DIR)
read_db $tile_dir/3_1_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS
# Deliberate faults: macro 2 turned so that its pins face east, macro 4 moved 3 um west.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {g_accum\\?\[2\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
  if {[regexp {g_accum\\?\[4\\?\]} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - 3 * $dbu}] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}

# CHAIN
# Deliberate fault: one flop of chain 0 loses its scan input.
set chain [open $tile_dir/scan_chains.txt]
set names [lmap line [split [string trim [read $chain]] \n] {string range $line [expr {[string first " " $line] + 1}] end}]
close $chain
set victim [$block findInst [lindex $names [expr {[llength $names] / 4}]]]
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect [odb::dbNet_create $block broken_scan_net]

write_db $tile_dir/broken.odb
