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
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
# Routed stages are extracted with the platform's rules, earlier ones estimated from the placement or the guides.
# extract_parasitics fills the database alone, so its result reaches the timer through a SPEF.
set spef $build/reports/${stage}_${mode}_${process}.spef
proc annotate {} {
  switch $::env(REPORT_PARASITICS) {
    placement {estimate_parasitics -placement}
    global_routing {estimate_parasitics -global_routing}
    extract {read_spef $::spef}
  }
}
file mkdir $build/reports
if {$::env(REPORT_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks from the timing as
# it stands, so parasitics go in before it and again after it, when the clocks are known.
annotate
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)/$mode.sdc
annotate
if {$::env(REPORT_PARASITICS) eq "extract"} {
  file delete $spef
}

# FIGURES
set tag "$stage $mode $process"
puts [format "TIMING %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $tag \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 1 \
  > $build/reports/${stage}_${mode}_${process}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $build/reports/${stage}_${mode}_${process}_hold.rpt

# SLEW, CAPACITANCE AND FANOUT
set electrical $build/reports/${stage}_${mode}_${process}_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 > $electrical
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $electrical
