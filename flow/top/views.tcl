set top_dir $::env(TOP_RESULTS)
set views $top_dir/views
file mkdir $views
set role $::env(TOP_CORNERS)
set ::env(SIGNOFF_ROLE) $role
read_db $top_dir/final.odb
source $::env(TOP_FLOW_DIR)/libraries.tcl
read_spef $top_dir/final_$role.spef

# CONSTRAINTS
# The model would count an input's driving cell into every arc, the clock's too, so the SDC is
# read without its driving cells and the inputs are driven ideally.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_drive 0 [all_inputs]
report_clock_latency -digits 1

# VIEWS
write_timing_model -library_name sce_top_$role -cell_name sce_top $views/sce_top_$role.lib
file copy -force $top_dir/final_$role.spef $views/sce_top_$role.spef
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sce_top.lef
  write_verilog $views/sce_top.v
  foreach mode {func shift} {
    file copy -force constraints/sce_top_$mode.sdc $views/sce_top_$mode.sdc
  }
}
