set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set process $::env(REPORT_PROCESS)

# ONE CORNER
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavor}_${process}_nldm] $group]]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
# Routed stages are extracted with the platform's rules, earlier ones estimated from the placement or the guides.
switch $::env(REPORT_PARASITICS) {
  placement {estimate_parasitics -placement}
  global_routing {estimate_parasitics -global_routing}
  extract {extract_parasitics -ext_model_file $platform/rcx_patterns.rules}
}

# FIGURES
set tag "$stage $mode $process"
puts [format "TIMING %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $tag \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
file mkdir $build/reports
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 1 \
  > $build/reports/${stage}_${mode}_${process}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $build/reports/${stage}_${mode}_${process}_hold.rpt
