set_thread_count $::env(FLOW_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(ECO1_MODE)
set process $::env(ECO1_PROCESS)

# ONE CORNER
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavor}_${process}_nldm] $group]]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(ECO1_DB)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# As the flow's own timing of routed stages: extraction, written and read back, before and after the SDC.
set spef $::env(ECO1_SPEF)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/$mode.sdc
read_spef $spef
file delete $spef

# TOUCHED LOGIC
# Every path through a net that the ECO changed, against the margins of the ECO stage on a routed database
# (doc/floorplan.rst, "Repair margins"): hold 10 ps at FF, setup 0 at SS, on the extraction that sign-off reads.
set names {}
set file [open $::env(ECO1_NETS)]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne "" && [$block findNet $name] ne "NULL"} {
    lappend names [string map {\\ {}} $name]
  }
}
close $file
set through [get_nets $names]
# A larger margin can be given for a test of the check itself.
if {$process eq "FF"} {
  set kind min
  set margin [expr {[info exists ::env(ECO1_HOLD_MARGIN)] ? $::env(ECO1_HOLD_MARGIN) : 10.0}]
} else {
  set kind max
  set margin [expr {[info exists ::env(ECO1_SETUP_MARGIN)] ? $::env(ECO1_SETUP_MARGIN) : 0.0}]
}
set paths [find_timing_paths -through $through -path_delay $kind -group_path_count 1]
if {[llength $paths] == 0} {
  puts "ECO1 TIMING $mode $process: no path through the touched nets"
  exit 1
}
# The path's slack property is already in the SDC's unit (ps).
set worst [get_property [lindex $paths 0] slack]
report_checks -through $through -path_delay $kind -group_path_count 3 -digits 1 > $::env(ECO1_REPORT)
set whole [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
puts [format "ECO1 TIMING %s %s %s: touched logic %.1f ps (margin %.1f), whole block %.1f ps" $mode $process \
  [expr {$kind eq "min" ? "hold" : "setup"}] $worst $margin $whole]
if {$worst < $margin} {
  exit 1
}
