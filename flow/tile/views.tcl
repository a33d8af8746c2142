set tile_dir $::env(TILE_DIR)
set views $tile_dir/views
file mkdir $views
source flow/tile/load.tcl
read_db $::env(VIEWS_DB)
set role [dict get {SS slow TT typical FF fast} $corner]
set ::env(SIGNOFF_ROLE) $role
read_sdc constraints/sce_tile_func.sdc
source $tech_dir/wire_rc_tile.tcl
estimate_parasitics -placement

# The model counts an input's driving cell into every arc, so the ports are driven ideally here.
set_drive 0 [all_inputs]

# VIEWS
# One corner per session, because a session with several corners writes the slow
# clock-to-output into every view.
write_timing_model -library_name sce_tile_$role -cell_name sce_tile $views/sce_tile_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/sce_tile.lef
}
