set mode $::env(CHECK_MODE)
set check_db $::env(CHECK_DB)
source flow/tile/load.tcl
read_db $check_db

set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every query command is wrapped, so a query that finds nothing while the SDC is read fails.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ci_$command
  proc $command {args} [string map [list @ $command] {
    set found [ci_@ {*}$args]
    if {![llength $found]} { lappend ::failures "constraint: @ $args matches nothing" }
    return $found
  }]
}
set sdc constraints/sce_tile_$mode.sdc
if {[info exists ::env(CHECK_SDC)]} { set sdc $::env(CHECK_SDC) }
read_sdc $sdc

# UNCONSTRAINED ENDPOINTS
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves the gated
# registers unclocked in shift mode. This check holds the gates' SE pins at 0 instead, so the
# clock reaches them. The sign-off run times the gates as they are.
if {$mode eq "shift"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set_case_analysis 0 [get_pins [$inst getName]/SE]
    }
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set text [string trim [sta::redirect_string_end]]
set unconstrained 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string match Warning* $line] || [string match {\[WARNING*} $line]} continue
  incr unconstrained
  if {$unconstrained <= 10} { puts "ci_checks: unconstrained $line" }
}
if {$unconstrained} {
  lappend failures "timing: $unconstrained unconstrained endpoints"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} { lappend failures "macro: none found" }

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# Before legalization the cells are off the rails, so only the grid itself is checked.
set grid_options {}
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "supply: $net fails check_power_grid: $message"
  }
}

foreach failure $failures {
  puts "ci_checks: FAIL ($mode) $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ci_checks: PASS ($mode)"
