set platform $::env(PLATFORM_DIR)
set lef_vt {LVT L RVT R SLVT SL}

# TECHNOLOGY AND MACROS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $lef_vt $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(TILE_LEF)
source $::env(TOP_FLOW_DIR)/libraries.tcl

read_verilog $::env(TOP_NETLIST)
link_design sce_top
read_sdc $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TECH_DIR)/wire_rc_top.tcl

# ABC's fanout buffers know nothing of the strip's distances, so they are removed here and the
# trees are built again from the placement.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO QUERIES
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The orientation that turns every signal pin of the master to the west edge.
proc west_orientation {master} {
  set sides {}
  set width [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    dict incr sides [expr {[$box xMin] < $width - [$box xMax] ? "west" : "east"}]
  }
  if {[dict keys $sides] eq "west"} { return R0 }
  if {[dict keys $sides] eq "east"} { return MY }
  error "[$master getName] has signal pins on both vertical edges"
}

set rams [instances_of fakeram_256x64]
set tiles [instances_of sce_tile]
if {[llength $rams] != 6 || [llength $tiles] != 4} {
  error "expected 6 fakeram_256x64 and 4 sce_tile, found [llength $rams] and [llength $tiles]"
}

set act_rams {}
set wgt_rams {}
foreach inst $rams {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_act_store\.g_bank\[(\d)\]\.u_sram\.u_macro$} $name -> bank]} {
    dict set act_rams $bank $inst
  } elseif {[regexp {^g_wgt\[(\d)\]\.u_wgt_store\.u_sram\.u_macro$} $name -> tile]} {
    dict set wgt_rams $tile $inst
  } else {
    error "no place planned for RAM $name"
  }
}

set ram_master [[lindex $rams 0] getMaster]
set tile_master [[lindex $tiles 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set ram_orient [west_orientation $ram_master]
set tile_orient [west_orientation $tile_master]

# OUTLINE
# Macro origins snap to 2.16 um in y (rows of 0.27 um and M4 tracks of 0.048 um, so the pins
# sit on tracks) and 0.432 um in x (sites, M3 and M5 tracks).
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }
set grid_x 0.432
set grid_y 2.16
set max_channel 12.0

# The die is as tall as the tile with up to 6 um above and below it, but no taller than two RAMs
# with channels of at most 12 um between them and to the edges. The strip is 5:1.
set ram_gap 12.0
set logic_width 40.0
set tallest [expr {2 * $ram_height + 3 * $max_channel}]
set die_height [snap_down [expr {min($tile_height + 12.0, $tallest)}] $grid_y]
if {$die_height < $tile_height + 2.0} {
  error [format "a tile of %.3f um leaves no room above and below it in a die of at most %.3f um" \
    $tile_height $tallest]
}
set die_width [snap [expr {5 * $die_height}] $grid_x]

# The seven channels between the RAM columns and the tiles share what the 40 um logic block, three
# RAM columns and four tiles leave of the strip. Beyond 12 um, less one snapping step, the logic
# block takes the rest.
set channel_cap [expr {$max_channel - $grid_x}]
set channel [expr {min($channel_cap, ($die_width - $logic_width - 3 * $ram_width - 4 * $tile_width) / 7.0)}]
set logic_width [expr {$die_width - 7 * $channel - 3 * $ram_width - 4 * $tile_width}]
puts [format "outline %.3f x %.3f um, logic block %.3f um, channels %.3f um" $die_width $die_height $logic_width $channel]
if {$channel < 6.0} {
  error [format "channels of %.3f um are too narrow for repeaters" $channel]
}

# The core keeps four rows clear of the north and south die edges, where pdngen would drop the
# vias of the outermost rails.
set core_inset 1.08
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 $core_inset $die_width [expr {$die_height - $core_inset}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source $::env(TECH_DIR)/layers_top.tcl

# MACRO PLACEMENT
# Activation banks take the column next to the logic block, because the reader broadcasts from them
# to every tile. The weight stores follow in tile order, so tile t's store is the nearer to tile t.
set ram_south [snap [expr {($die_height - 2 * $ram_height - $ram_gap) / 2}] $grid_y]
set ram_north [snap_down [expr {$ram_south + $ram_height + $ram_gap}] $grid_y]
set columns [list \
  [list [dict get $act_rams 0] [dict get $act_rams 1]] \
  [list [dict get $wgt_rams 0] [dict get $wgt_rams 1]] \
  [list [dict get $wgt_rams 2] [dict get $wgt_rams 3]]]

set x $logic_width
foreach column $columns {
  set x_column [snap $x $grid_x]
  foreach inst $column y [list $ram_south $ram_north] {
    place_macro -macro_name [$inst getName] -location [list $x_column $y] -orientation $ram_orient -exact
  }
  set x [expr {$x + $ram_width + $channel}]
}

set tile_y [snap [expr {($die_height - $tile_height) / 2}] $grid_y]
foreach index {0 1 2 3} {
  place_macro -macro_name u_tile$index -location [list [snap $x $grid_x] $tile_y] -orientation $tile_orient -exact
  set x [expr {$x + $tile_width + $channel}]
}

foreach inst [concat $rams $tiles] { $inst setPlacementStatus FIRM }

# CHANNEL CHECK
# Gaps between neighbouring macro columns and from the macros to the north, south and east die edges.
set edges {}
foreach inst [concat $rams $tiles] {
  set box [$inst getBBox]
  lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]]
}
set widest 0.0
set report [open $::env(TOP_REPORTS)/channels.rpt w]
foreach edge $edges {
  lassign $edge x0 x1 y0 y1 name
  set east $die_width
  set north $die_height
  set south 0.0
  foreach other $edges {
    lassign $other ox0 ox1 oy0 oy1
    if {$ox0 >= $x1 - 1e-3 && $oy0 < $y1 && $oy1 > $y0} { set east [expr {min($east, $ox0)}] }
    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 >= $y1 - 1e-3} { set north [expr {min($north, $oy0)}] }
    if {$ox0 < $x1 && $ox1 > $x0 && $oy1 <= $y0 + 1e-3} { set south [expr {max($south, $oy1)}] }
  }
  foreach side {east north south} gap [list [expr {$east - $x1}] [expr {$north - $y1}] [expr {$y0 - $south}]] {
    puts $report [format "%-40s %-5s %7.3f" $name $side $gap]
    if {$gap > $max_channel + 1e-3} {
      close $report
      error [format "channel %s of %s is %.3f um wide" $side $name $gap]
    }
    set widest [expr {max($widest, $gap)}]
  }
}
close $report
puts [format "widest channel %.3f um" $widest]

# ROWS AND TAPS
# A halo of 1 um keeps cells off the macro edges while leaving most of each channel for repeaters.
# The taps are the tile's type, since sign-off counts a well as tapped only by a tap type that the
# top itself places, and with R taps here every well inside the tiles failed (top-so01).
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.08

# PINS
# Both streams and every other port enter at the west edge, inputs south of the outputs, each bus
# in bit order. M4 and M6 both run east to west, so neighbouring pins alternate between them
# and each layer carries a pin every two slots.
proc spread_pins {names low high} {
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set y [expr {$low + ($index + 0.5) * $step}]
    if {$index % 2 == 0} {
      set y [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
      place_pin -pin_name $name -layer M4 -location [list 0.12 $y] -pin_size {0.24 0.024}
    } else {
      set y [expr {round(($y - 0.016) / 0.064) * 0.064 + 0.016}]
      place_pin -pin_name $name -layer M6 -location [list 0.12 $y] -pin_size {0.24 0.032}
    }
    incr index
  }
}

# Ports are taken from the netlist by name pattern, in the order of the patterns and each bus in bit
# order, so a port added to a stream lands beside its neighbours without an edit here.
proc port_bits {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { return [list $base $bit] }
  return [list $name -1]
}
set free_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend free_ports [$bterm getName]
}
proc take_ports {patterns} {
  upvar #0 free_ports free_ports
  set taken {}
  foreach pattern $patterns {
    set matched {}
    foreach name $free_ports {
      lassign [port_bits $name] base bit
      if {[string match $pattern $base]} { lappend matched [list $base $bit $name] }
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $matched]] {
      lappend taken [lindex $entry 2]
      set free_ports [lsearch -all -inline -exact -not $free_ports [lindex $entry 2]]
    }
  }
  return $taken
}

set in_pins [take_ports {in_valid in_first in_data in_*}]
set out_pins [take_ports {out_ready out_valid out_data out_*}]
set test_pins [take_ports {core_clk core_rst_n noc_clk noc_rst_n scan_en test_mode}]

# Scan inputs and outputs alternate by chain.
set scan_pins [take_ports {scan_in scan_out}]
foreach name [lsort -dictionary $scan_pins] {
  lassign [port_bits $name] base bit
  dict lappend scan_by_chain $bit $name
}
foreach chain [lsort -integer [dict keys $scan_by_chain]] {
  lappend test_pins {*}[lsort [dict get $scan_by_chain $chain]]
}
if {[llength $free_ports]} {
  error "no place planned for ports [join $free_ports]"
}

set split_low [expr {$die_height * 0.42}]
set split_high [expr {$die_height * 0.58}]
spread_pins $in_pins $core_inset $split_low
spread_pins $test_pins $split_low $split_high
spread_pins $out_pins $split_high [expr {$die_height - $core_inset}]

# POWER GRID
source $::env(TOP_FLOW_DIR)/pdn.tcl

# SCAN FLOPS
# The tile's swap serves the top unchanged. The reset synchronizers are DFFASRHQNx1, which it leaves alone.
set ::scan_exclude {}
source flow/tile/scan_swap.tcl

write_db $::env(TOP_RESULTS)/2_floorplan.odb
