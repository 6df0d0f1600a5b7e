source $::env(FLOW_DIR)/load.tcl
read_db $build/stitch.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
file mkdir $build/reports

# SUMMARY
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
}
set summary [open $build/reports/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary [format "cells %d" $cells]
puts $summary [format "slvt_cells %d %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "setup_violations %d" [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000]]]
close $summary

# WORST PATHS
set paths [open $build/reports/place_paths.tsv w]
puts $paths "slack_ps\tstart\tend"
set worst [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $worst 0 39] {
  puts $paths [format "%.1f\t%s\t%s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $paths
report_checks -path_delay max -group_path_count 12 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/place_hold.rpt
report_design_area
report_wns
report_tns
