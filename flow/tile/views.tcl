set tile_dir $::env(TILE_DIR)
set views $tile_dir/views
file mkdir $views
source flow/tile/load.tcl
read_db $::env(VIEWS_DB)
set role [dict get {SS slow TT typical FF fast} $corner]
set ::env(SIGNOFF_ROLE) $role

# PARASITICS
# The kit has one set of extraction rules, so the three corners' SPEF files are alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/sce_tile_$role.spef

# CONSTRAINTS
# The model would count an input's driving cell into every arc, the clock's too, so the SDC is
# read without its driving cells and the inputs are driven ideally.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/sce_tile_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_drive 0 [all_inputs]
report_clock_latency -digits 1

# VIEWS
write_timing_model -library_name sce_tile_$role -cell_name sce_tile $views/sce_tile_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/sce_tile.lef
  write_verilog $views/sce_tile.v
}
