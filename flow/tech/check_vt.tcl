source $::env(TECH_DIR)/vt.tcl
if {[info exists ::env(VT_SLVT_CAP)]} { set ::vt_slvt_cap $::env(VT_SLVT_CAP) }
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(VT_DB)
}

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE}} continue
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  incr cells
  if {[string match $::vt_slvt_pattern [$master getName]]} { incr slvt }
}
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
puts [format "check_vt: %d of %d cells are SLVT (%.1f%%, cap %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $::vt_slvt_cap}]]
if {$share > $::vt_slvt_cap} {
  puts "check_vt: FAIL"
  if {[info exists ::env(VT_DB)]} { exit 1 }
  error "SLVT share over the cap"
}
puts "check_vt: PASS"
