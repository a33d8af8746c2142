set top_dir $::env(TOP_RESULTS)
read_db $top_dir/$::env(TOP_FINAL_FROM).odb
source $::env(TOP_FLOW_DIR)/libraries.tcl

# FILL
# Plain fillers only, since decap cells added after routing can break spacing to the wires.
set fillers {}
foreach vt $::env(TOP_VT) {
  set flavour [dict get {LVT L RVT R SLVT SL} $vt]
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
# global_connect skips cells marked dont-touch, and the ECO stage marks its clock buffers so (the
# first sign-off of top-r15 found the VDD and VSS pins of its two leaf-split buffers on no net). The
# marks do no work after routing, so they are taken off first.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
global_connect

# NET NAMES
# Synthesis names the constant net behind the tied-low scan outputs after those ports, and once
# the chains drive the ports, write_verilog prints that name as the port's bit, which joins the
# two nets in the netlist (top-so01). A net named after a port that it does not connect to is
# renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || [$net getId] == [[$bterm getNet] getId]} continue
  set name tied_[string map {[ _ ] {}} [$bterm getName]]
  $net rename $name
  puts "final: net [$bterm getName] renamed $name"
}

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $top_dir/final.odb
write_def $top_dir/final.def
write_verilog $top_dir/final.v

# EXTRACTION
# The kit has one set of extraction rules, so every corner's SPEF is the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach role {slow typical fast} {
  write_spef $top_dir/final_$role.spef
}
