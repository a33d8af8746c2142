set tile_dir $::env(TILE_DIR)
set ::load_physical 1
source flow/tile/load.tcl

read_verilog $tile_dir/1_synth.v
link_design sce_tile
read_sdc constraints/sce_tile_func.sdc
source $tech_dir/wire_rc_tile.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# SCAN
set ::scan_exclude {}
source flow/tile/scan_swap.tcl

# AREA BUDGET
# Repair, port buffers, taps and the clock tree are covered by a growth factor that the
# placed runs calibrate.
set utilization $::env(TILE_UTILIZATION)
set growth $::env(TILE_GROWTH)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2, growth %.2f, core %.1f um2" \
  $cell_area $macro_area $growth $core_area]

# OUTLINE
set aspect $::env(TILE_ASPECT)
set margin $::env(TILE_MARGIN)
set core_height [expr {round(sqrt($core_area * $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
source $tech_dir/layers_tile.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# MACROS
# Channel c takes the macro column c from the west, its even macro (m = 2c) in the south row and
# its odd macro in the north row. The north row is mirrored, so both rows have their control
# pins near the middle band, and every pin faces west.
set channel_width $::env(TILE_PIN_CHANNEL)
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_accum\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: macro [$inst getName] is not an accumulator macro"
  }
  dict set macros $index $inst
}
if {[dict size $macros] != 8} {
  error "floorplan: found [dict size $macros] accumulator macros, expected 8"
}
set core_box [$block getCoreArea]
set track_offset [expr {round(0.012 * $dbu)}]
set track_pitch [expr {round(0.048 * $dbu)}]
set site [expr {round($site_width * $dbu)}]
dict for {index inst} $macros {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set column [expr {$index / 2}]
  set parity [expr {$index % 2}]
  set pin_box [[$master findMTerm rclk] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {[$core_box xMax] - (4 - $column) * $width - (3 - $column) * round($channel_width * $dbu)}]
  set x [expr {$x - ($x % $site)}]
  # Pins land on M4 tracks, so the macro's origin is snapped to the track grid.
  if {$parity == 0} {
    set orient R0
    set y [$core_box yMin]
    set offset [expr {($y + $pin_y - $track_offset) % $track_pitch}]
    if {$offset} { set y [expr {$y + $track_pitch - $offset}] }
  } else {
    set orient MX
    set y [expr {[$core_box yMax] - $height}]
    set y [expr {$y - (($y + $height - $pin_y - $track_offset) % $track_pitch)}]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
}

# PINS
# Every signal pin is on the west edge on M4, in groups that follow the data flow. Chain 0
# has its ends at the south end of the group and chain 1 at the north end.
set pin_pitch $::env(TILE_PIN_PITCH)
set group_gap 4
set groups {
  {scan_in[0] scan_out[0]}
  {drn_credit drn_valid drn_data*}
  {act_credit act_valid act_last act_live* act_value* act_row* act_col*}
  {rst_n cfg_kernel* cfg_width* cmd_drain sts_idle core_clk scan_en test_mode}
  {wgt_credit wgt_valid wgt_last wgt_live* wgt_value* wgt_row* wgt_col*}
  {scan_in[1] scan_out[1]}
}
set order {}
foreach group $groups {
  foreach pattern $group {
    lappend order {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  lappend order {}
}
set slots [expr {[llength $order] + ($group_gap - 1) * [llength $groups]}]
set span [expr {$slots * $pin_pitch}]
set tracks [expr {round(($die_height - $span) / 2 / 0.048)}]
set y [expr {0.012 + $tracks * 0.048}]
set placed 0
foreach name $order {
  if {$name eq ""} {
    set y [expr {$y + ($group_gap - 1) * $pin_pitch}]
    continue
  }
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
  incr placed
}
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: placed $placed pins of [llength [$block getBTerms]]"
}

# KEEP-OUTS
# Rows stop a halo short of each macro. The pin channels carry about 145 nets each out to the
# middle band on M3 and M5, so the placer is kept out of them and only legalization and
# repair may put cells there.
set halo $::env(TILE_HALO)
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $flavours 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $flavours 0] \
  -halo_width_x $halo -halo_width_y $halo
dict for {index inst} $macros {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($channel_width * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
  $blockage setSoft
}

# POWER GRID
source flow/tile/pdn.tcl

write_db $tile_dir/2_floorplan.odb
write_verilog $tile_dir/2_floorplan.v
