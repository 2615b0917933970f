# CORNER LIBRARIES
# The same files as the flow's slow and fast lists, for one corner alone.
set platform $::env(FLOW_HOME)/platforms/asap7
set flavour [dict get {slow SS typical TT fast FF} $::env(TILE_CORNER)]
foreach vt {RVT LVT SLVT} {
  foreach family {AO_VT_FF_nldm_211120.lib.gz INVBUF_VT_FF_nldm_220122.lib.gz OA_VT_FF_nldm_211120.lib.gz
                  SEQ_VT_FF_nldm_220123.lib SIMPLE_VT_FF_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt FF $flavour] $family]
  }
}
