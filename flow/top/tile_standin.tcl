# Usage: tclsh tile_standin.tcl OUT_DIR [WIDTH HEIGHT]
#
# Writes a LEF and a Liberty view of sce_tile for developing the top before the tile's own abstract exists.
# Every figure in these views is an assumption: signal pins on M4 along the west edge, supply straps on M5,
# and the tile's share of each boundary path (350 ps) as setup and clock-to-output.
# The clock reaches the tile's registers through its own tree, as in a view written from the routed tile
# with the pin driven ideally. The arcs count from the pin, so setup is the share less the insertion, and
# clock-to-output and hold include it.

lassign $argv out_dir width height
if {$width eq ""} { set width 100.008 }
if {$height eq ""} { set height 100.008 }
file mkdir $out_dir

# TILE PORTS
set ports {
  core_clk   input  1
  rst_n      input  1
  cfg_kernel input  3
  cfg_width  input  7
  cmd_drain  input  1
  sts_idle   output 1
  act_valid  input  1
  act_last   input  1
  act_live   input  2
  act_value  input  16
  act_row    input  8
  act_col    input  12
  act_credit output 1
  wgt_valid  input  1
  wgt_last   input  1
  wgt_live   input  4
  wgt_value  input  32
  wgt_row    input  12
  wgt_col    input  12
  wgt_credit output 1
  drn_valid  output 1
  drn_data   output 32
  drn_credit input  1
  scan_en    input  1
  test_mode  input  1
  scan_in    input  2
  scan_out   output 2
}

set bits {}
foreach {name direction width_bits} $ports {
  if {$width_bits == 1} {
    lappend bits $name $direction
  } else {
    for {set i 0} {$i < $width_bits} {incr i} { lappend bits "$name\[$i\]" $direction }
  }
}
set count [expr {[llength $bits] / 2}]

# LEF
set track 0.048
set first [expr {$height * 0.05}]
set step [expr {floor(($height * 0.9) / $count / $track) * $track}]
set lef [open $out_dir/sce_tile.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO sce_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN sce_tile 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
set index 0
foreach {name direction} $bits {
  set center [expr {round(($first + $index * $step) / $track) * $track + 0.012}]
  set use [expr {$name eq "core_clk" ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;\n    PORT\n      LAYER M4 ;"
  puts $lef [format "        RECT 0.000 %.3f 0.240 %.3f ;" [expr {$center - 0.012}] [expr {$center + 0.012}]]
  puts $lef "    END\n  END $name"
  incr index
}

# Supply straps on M5, 0.24 um wide, alternating every 5.04 um
set strap_pitch 5.04
set straps {}
for {set x 2.52} {$x + 0.24 < $width} {set x [expr {$x + $strap_pitch}]} { lappend straps $x }
foreach {net use parity} {VDD POWER 0 VSS GROUND 1} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  set k 0
  foreach x $straps {
    if {$k % 2 == $parity} {
      puts $lef [format "        RECT %.3f 0.000 %.3f %.3f ;" $x [expr {$x + 0.24}] $height]
    }
    incr k
  }
  puts $lef "    END\n  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
puts $lef [format "    LAYER M4 ;\n      RECT 0.480 0.000 %.3f %.3f ;" $width $height]
puts $lef "    LAYER M5 ;"
set left 0.0
foreach x $straps {
  puts $lef [format "      RECT %.3f 0.000 %.3f %.3f ;" $left [expr {$x - 0.1}] $height]
  set left [expr {$x + 0.34}]
}
puts $lef [format "      RECT %.3f 0.000 %.3f %.3f ;" $left $width $height]
puts $lef "  END\nEND sce_tile\n\nEND LIBRARY"
close $lef

# LIBERTY
# Insertion from the pin to the earliest and latest register, from the routed tile of 92.6 x 110.2 um
set insertions {slow {229.7 252.5} typical {174.0 189.0} fast {143.3 160.8}}
foreach {corner voltage temperature inside} {slow 0.63 100 350 typical 0.70 25 250 fast 0.77 0 180} {
  lassign [dict get $insertions $corner] earliest latest
  set insertion [expr {($earliest + $latest) / 2}]
  set setup [format %.1f [expr {$inside - $insertion}]]
  set clock_to_output [format %.1f [expr {$inside + $insertion}]]
  set hold [format %.1f $insertion]
  set lib [open $out_dir/sce_tile_$corner.lib w]
  puts $lib "library (sce_tile_$corner) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1nW\";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : $voltage;
  nom_temperature : $temperature;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  default_max_transition : 320;
  cell (sce_tile) {
    area : [format %.1f [expr {$width * $height}]];
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;"
  foreach {name direction width_bits} $ports {
    if {$width_bits == 1} {
      puts $lib "    pin ($name) \{"
    } else {
      puts $lib "    type (${name}_type) { base_type : array; data_type : bit; bit_width : $width_bits; bit_from : [expr {$width_bits - 1}]; bit_to : 0; downto : true; }"
      puts $lib "    bus ($name) \{\n      bus_type : ${name}_type;"
    }
    puts $lib "      direction : $direction;"
    if {$name eq "core_clk"} {
      puts $lib "      clock : true;\n      capacitance : 2.0;"
      foreach {type value} [list min_clock_tree_path $earliest max_clock_tree_path $latest] {
        puts $lib "      timing () {
        timing_type : $type;
        timing_sense : positive_unate;
        cell_rise (scalar) { values (\"$value\"); }
        cell_fall (scalar) { values (\"$value\"); }
      }"
      }
    } elseif {$direction eq "input"} {
      puts $lib "      capacitance : 0.8;
      timing () {
        related_pin : \"core_clk\";
        timing_type : setup_rising;
        rise_constraint (scalar) { values (\"$setup\"); }
        fall_constraint (scalar) { values (\"$setup\"); }
      }
      timing () {
        related_pin : \"core_clk\";
        timing_type : hold_rising;
        rise_constraint (scalar) { values (\"$hold\"); }
        fall_constraint (scalar) { values (\"$hold\"); }
      }"
    } else {
      puts $lib "      max_capacitance : 60;
      timing () {
        related_pin : \"core_clk\";
        timing_type : rising_edge;
        cell_rise (scalar) { values (\"$clock_to_output\"); }
        cell_fall (scalar) { values (\"$clock_to_output\"); }
        rise_transition (scalar) { values (\"30\"); }
        fall_transition (scalar) { values (\"30\"); }
      }"
    }
    puts $lib "    \}"
  }
  puts $lib "  }\n}"
  close $lib
}
puts "sce_tile stand-in: $count signal pins, [llength $straps] straps, [format %.3f $width] x [format %.3f $height] um in $out_dir"
