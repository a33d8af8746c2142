set db [ord::get_db]
set block [ord::get_db_block]
if {![info exists ::scan_enable_port]} { set ::scan_enable_port scan_en }
set enable_term [$block findBTerm $::scan_enable_port]
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::scan_enable_port]
  $enable_term connect $enable_net
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master_name -> flavour]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    incr kept
    continue
  }
  # SDFH has no pin names in common with DFFHQN but D, CLK and QN, so the flop is rebuilt.
  # SI stays open until the chains are stitched after global placement.
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFHx1, $kept kept"
