set platform $::env(FLOW_HOME)/platforms/asap7
set tech_dir $::env(TECH_DIR)
source $platform/liberty_suppressions.tcl
source $tech_dir/vt.tcl

# LIBRARIES
# Repair sessions see the slow and the fast corner at once. The register file has its typical
# view only, which each corner reads.
set corners {slow SS fast FF}
define_corners {*}[dict keys $corners]
set flavours {}
foreach vt $::vt_list {
  lappend flavours [dict get {LVT L RVT R SLVT SL} $vt]
}
dict for {name corner} $corners {
  foreach flavour $flavours {
    set tag [dict get {L LVT R RVT SL SLVT} $flavour]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach path [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*] {
        if {[string match *250407* $path]} continue
        read_liberty -corner $name $path
      }
    }
  }
  read_liberty -corner $name $platform/lib/NLDM/fakeregfile_64x64.lib
}
