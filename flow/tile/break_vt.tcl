set tile_dir $::env(TILE_DIR)
read_db $tile_dir/3_1_global_place.odb
set db [ord::get_db]
# Deliberate fault: every LVT and RVT cell that has an SLVT twin is swapped to it.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour] || [string match TAPCELL* $name]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "break_vt: $swapped cells swapped to SLVT"
write_db $tile_dir/broken_vt.odb
