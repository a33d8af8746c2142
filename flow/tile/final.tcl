set tile_dir $::env(TILE_DIR)
source flow/tile/load.tcl
read_db $tile_dir/5_route.odb

# FILL
# Plain fillers only, since decap cells added after routing can break spacing to the wires.
set fillers [lmap flavour $flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]
filler_placement [concat {*}$fillers]
check_placement -verbose
global_connect

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $tile_dir/final.odb
write_def $tile_dir/final.def
write_verilog $tile_dir/final.v

# EXTRACTION
# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $tile_dir/final.spef
