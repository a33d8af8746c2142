# Puts the grid of pdn.tcl on a finished database, for sign-off's IR check alone: the old grid is
# removed with pdngen -ripup and the new one built over the routed signal wires, which its stacks
# may then short. Only the supply nets and the instances are meant to be read from the result.
# REGRID_DB is the database to start from, REGRID_OUT the folder for final.odb and the feed points.
set out $::env(REGRID_OUT)
file mkdir $out
set ::env(TOP_REPORTS) $out
read_db $::env(REGRID_DB)
pdngen -ripup
source $::env(TOP_FLOW_DIR)/pdn.tcl
write_db $out/final.odb
