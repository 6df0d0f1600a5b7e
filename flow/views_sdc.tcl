# CLOCK ARRIVALS FOR THE HAND-OFF SDC
# constraints/common.sdc takes each port budget from the register that at_mean_arrival picks when the SDC is read,
# a procedure of the sign-off command that the integrator lacks. Sign-off reads one corner a session, so the picks
# of SS and FF can differ. This session reads constraints/ at one corner as sign-off does and lists the early and
# late rising arrival at every register of each clock, with the register picked. scripts/write_view_sdc.py then
# names one register for both corners.
set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
set process $::env(VIEWS_PROCESS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [string tolower $process]

source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavor}_${process}_nldm] $group]]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $build/final.odb

set spef $views/spef/sawfly_met_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SOURCES)/func.sdc
read_spef $spef

# ARRIVALS
file mkdir $views/sdc
set table [open $views/sdc/arrivals_$corner.tsv w]
foreach clock {clk_core clk_ring} {
  set picked [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $picked] != 1} {
    error "at_mean_arrival picked [llength $picked] reference pins for $clock, one expected"
  }
  set chosen [string range [lindex $picked 0] [string length "$clock,"] end]
  lassign [::clock_arrival::measure $clock] name pins means
  set count 0
  dict for {pin times} $pins {
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach side {min max} {
      set edges [::clock_arrival::edges $vertex rise $side]
      set key [list $clock [lindex [dict keys $times] 0] rise]
      if {![dict exists $edges $key]} {
        break
      }
      lappend arrivals [format %.4f [expr {[dict get $edges $key] * 1e12}]]
    }
    if {[llength $arrivals] != 2} {
      continue
    }
    set label [get_full_name $pin]
    puts $table [join [list $clock $label {*}$arrivals [expr {$label eq $chosen}]] \t]
    incr count
  }
  puts "VIEWS sdc $process $clock: $count registers, at_mean_arrival picks $chosen"
}
close $table
