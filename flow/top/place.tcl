set top_dir $::env(TOP_RESULTS)
read_db $top_dir/2_floorplan.odb
source $::env(TOP_FLOW_DIR)/libraries.tcl
read_sdc $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TECH_DIR)/wire_rc_top.tcl
source $::env(TECH_DIR)/layers_top.tcl

# The flow leaves the scan enable free, so the shift paths between flops are timed too.
# test_mode stays low: free, it would put every flop behind the raw reset ports.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
# The top's cells fill a third to a half of the free rows, so they get no padding. Timing-driven
# placement keeps the die-wide reset and settings nets short enough for repair to close them.
set placement_options {}
if {$::env(TOP_GPL_TIMING)} { lappend placement_options -timing_driven }
global_placement -density $::env(TOP_PLACE_DENSITY) {*}$placement_options

# SCAN CHAINS
set ::scan_domains {core_clk 8 2 noc_clk 10 1}
set ::scan_column_width 8.0
set ::scan_first_stage {*u_sync_*.stage1*}
set ::scan_listing $::env(TOP_REPORTS)/scan_chains.txt
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# One tie cell drives each load, since a shared constant net spans the die and breaks the slew
# limit at its far pins (41 loads on one tie-high net on top-r02).
foreach master {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 $master
}

# test_mode is constant in both modes, so repair would skip its net, which spans the die.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $top_dir/3_place.odb
