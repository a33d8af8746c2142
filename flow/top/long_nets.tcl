# LONG NETS
# The strip's long nets are cut at TOP_MAX_WIRE_LENGTH by repair_design, and each buffer that
# drives one of them is raised to the repeater size, where the fitted M6 and M7 values give the
# least delay per um (doc/plan.rst, Long nets and repeaters). The resizer's own choice was a
# BUFx3 on wires of 170 um and more, which lost 35 to 60 ps a net on extraction (top-r04).
proc size_long_net_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(TOP_MAX_WIRE_LENGTH) * $dbu / 2}]
  set size $::env(TOP_REPEATER_SIZE)
  set resized 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
    if {$drive >= $size || [$inst isDoNotTouch] || [$inst isFixed]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
    lassign [$inst getLocation] x y
    set span 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] -> pin_x pin_y
      set span [expr {max($span, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    foreach bterm [$output getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set span [expr {max($span, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
    }
    if {$span <= $reach} continue
    set target [[ord::get_db] findMaster BUFx${size}f_ASAP7_75t_$flavour]
    if {$target eq "NULL"} { set target [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour] }
    if {$target eq "NULL"} { error "long_nets: no BUFx$size in $flavour" }
    $inst swapMaster $target
    incr resized
  }
  puts "long_nets: $resized buffers on nets over [expr {$::env(TOP_MAX_WIRE_LENGTH) / 2}] um raised to BUFx$size"
}
