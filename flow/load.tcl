set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# SLOW CORNER
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavor}_SS_nldm] $group]]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
