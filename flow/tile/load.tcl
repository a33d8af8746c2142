set platform $::env(FLOW_HOME)/platforms/asap7
set tech_dir $::env(TECH_DIR)
source $platform/liberty_suppressions.tcl
source $tech_dir/vt.tcl

# LIBRARIES
set corner SS
if {[info exists ::env(LOAD_CORNER)]} { set corner $::env(LOAD_CORNER) }
set flavours {}
foreach vt $::vt_list {
  lappend flavours [dict get {LVT L RVT R SLVT SL} $vt]
}
foreach flavour $flavours {
  set tag [dict get {L LVT R RVT SL SLVT} $flavour]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach path [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*] {
      if {[string match *250407* $path]} continue
      read_liberty $path
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# PHYSICAL VIEWS
if {[info exists ::load_physical] && $::load_physical} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
}
