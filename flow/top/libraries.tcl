set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl

# LIBERTY BY CORNER
# The flow loads the slow corner alone unless TOP_CORNERS names more, because the constraints
# set the macro derates of one corner per session (slow, when no role is given).
set corner_kit {slow SS typical TT fast FF}
set corner_tile {slow TILE_LIB_SLOW typical TILE_LIB_TYPICAL fast TILE_LIB_FAST}
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "slow"}]
define_corners {*}$corners

foreach corner $corners {
  set kit [dict get $corner_kit $corner]
  foreach vt $::env(TOP_VT) {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/$file
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $::env([dict get $corner_tile $corner])
}
