set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# SLOW AND FAST CORNERS
# Setup is repaired at SS, hold at SS and FF. The register file has a typical view only, which stands in at both.
# The FF view of the RVT SIMPLE cells is a later release, whose XOR, XNOR and HA cells have non-unate arcs that the
# SS view lacks. The slow corner is read first and sets the arcs, so those cells lose them at FF, and FF hold reads up
# to 3 ps better here than in a session with FF alone. The hold margin of the repair stages includes this.
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavor}_${process}_nldm] $group]]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}
