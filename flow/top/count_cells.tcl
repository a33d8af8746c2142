# Usage: tclsh count_cells.tcl NETLIST
# Counts the top's own cells in a synthesized netlist, without the tiles and RAMs.

set netlist [lindex $argv 0]
set platform $::env(PLATFORM_DIR)

# CELL SIZES
set sizes {}
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  set file [open $lef]
  set macro ""
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} { set macro $name }
    if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set sizes $macro [expr {$width * $height}]
    }
  }
  close $file
}

# INSTANCES
set counts {}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s+\($} $line -> cell]} { dict incr counts $cell }
}
close $file

set cells 0
set area 0.0
set flops 0
set flop_area 0.0
set buffers 0
set ties 0
set gates 0
set slvt 0
set others {}
dict for {cell count} $counts {
  if {![dict exists $sizes $cell]} {
    lappend others "$cell $count"
    continue
  }
  set cell_area [expr {$count * [dict get $sizes $cell]}]
  incr cells $count
  set area [expr {$area + $cell_area}]
  if {[string match *_SL $cell]} { incr slvt $count }
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr flops $count
    set flop_area [expr {$flop_area + $cell_area}]
  } elseif {[regexp {^(BUF|HB)} $cell]} {
    incr buffers $count
  } elseif {[regexp {^TIE} $cell]} {
    incr ties $count
  } elseif {[regexp {^ICG} $cell]} {
    incr gates $count
  }
}

puts "standard cells $cells"
puts "standard cells without buffers and ties [expr {$cells - $buffers - $ties}]"
puts "flops $flops"
puts "clock gates $gates"
puts [format "cell area %.1f um2 (flops %.1f um2)" $area $flop_area]
puts [format "slvt share %.1f%%" [expr {100.0 * $slvt / max($cells, 1)}]]
foreach other [lsort $others] { puts "block $other" }
