# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps down to the rails and over the RAMs, and the mesh on M8 and M9.
# M6 and M7 carry no supply, so they stay free for the nets that cross the tiles.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35

# M8 runs in VSS-VDD pairs of 0.6 um lines, 1.1 um apart, every 7.04 um. A 0.6 um line keeps a
# stack's M6 pad within the 640 nm maximum height and its end V7 cuts inside M7. Sign-off feeds each
# tile at the centres of its M5 pin rectangles: the full-height straps at y 59.4 um in the die and
# their end stubs at 2.172 and 116.628 um, on the tile's edges. The first pair lies just inside the
# tiles' lower edge (VSS from 2.2 um), the seventeenth just inside their upper edge (VDD to
# 116.54 um), and the ninth straddles the middle row (VSS at 58.82, VDD at 59.92 um), so every feed
# has a stack of each net within 1.5 um of M5. A line that only overlaps a tile's edge loses its
# stacks there (PDN-0195). Over the tiles M6 is the only free horizontal layer, and each line's
# stacks close the M6 tracks across its band: pairs every 3.334 um took over half of them and the
# global route overflowed there (top-g13); pairs every 7.04 um take about a quarter, as the
# three-line straps of top-r03 did. The offset counts from the core's lower edge (0.78 um).
# pdngen drops lines set 1.0 um apart, so they are 1.1 um apart.
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 0.5 -pitch 7.04 -offset 1.42
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen's default via arrays break the deck's spacing on V6 and V8, so the stacks from M5 to
# M8 and the vias up to M9 get wider cut pitches.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# RAMS
# Their supply pins are M4 rails across the whole macro, so the core grid's M5 straps land on them.
define_pdn_grid -name ram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid ram -layers {M4 M5}

# TILES
# The tiles bring their own M5 straps, which the M8 straps join wherever they cross.
define_pdn_grid -name tile -macro -cells sce_tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# FEED POINTS
# The SoC grid feeds the M9 straps at points 50 um apart, which signoff takes as power.sources.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_height [expr {[$die dy] / double($dbu)}]
set first_y [expr {($die_height - 50.0 * floor($die_height / 50.0)) / 2}]
set sources [open $::env(TOP_REPORTS)/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      for {set y $first_y} {$y <= $die_height} {set y [expr {$y + 50.0}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "$net: [llength $points] feed points on M9"
}
close $sources
