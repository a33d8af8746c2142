# Clock wire probe: the top's register and tile clock-pin arrivals on a database, from its extracted
# SPEF and from the placement estimate with each clock wire setting given, so that the settings with
# which the tree stage estimates the clock can be compared with extraction.
#   PROBE_DB     database (the final one of a routed top)
#   PROBE_SPEF   optional, that database's SPEF at the corner in TOP_CORNERS
#   PROBE_RC     list of set_wire_rc -clock arguments, e.g. "{-layer M5} {-resistance 0.0155 -capacitance 0.148}"
# with the flow's TOP_* and TILE_LIB_* settings. Prints one line per setting and figure.
read_db $::env(PROBE_DB)
source $::env(TOP_FLOW_DIR)/libraries.tcl
source $::env(TECH_DIR)/wire_rc_top.tcl
source $::env(TOP_FLOW_DIR)/clock_procs.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

proc show {label} {
  dict for {corner figures} [register_arrivals core_clk] {
    puts [format "probe %s %s registers mean_ps %.1f min_ps %.1f max_ps %.1f" $label $corner {*}[lrange $figures 0 2]]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sce_tile" *] -filter "is_clock == 1"] {
    dict for {corner time} [pin_arrival $pin core_clk] {
      puts [format "probe %s %s %s arrival_ps %.1f" $label $corner [get_full_name $pin] $time]
    }
  }
}

if {[info exists ::env(PROBE_SPEF)]} {
  read_spef $::env(PROBE_SPEF)
  show spef
}
foreach setting $::env(PROBE_RC) {
  set_wire_rc -clock {*}$setting
  estimate_parasitics -placement
  show "\{$setting\}"
}
