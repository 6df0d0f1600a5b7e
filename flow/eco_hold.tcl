set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(ECO_MODE)

# FAST CORNER ALONE
# Hold is repaired at FF in a session of its own, one mode at a time, as sign-off times it.
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavor}_FF_nldm] $group]]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# EXTRACTED PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -min
report_worst_slack -max
report_tns -min
file mkdir $build/reports
report_check_types -violators -min_delay > $build/reports/eco_hold_${mode}_before.rpt

# CONNECTIONS BEFORE REPAIR
# Every net whose pins, cells or cell positions change loses its wires before the detailed route.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins $block]
proc cell_count {block} {
  llength [lsearch -all -not [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]
}
set cells_before [cell_count $block]

# HOLD AT FF
# The resizer inserts nothing on extracted parasitics, so it works on global route estimates. Its margin covers the
# step from those estimates back to extraction.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco_$mode.rpt
global_connect

# TOUCHED NETS
set touched [open $build/eco_nets_$mode.txt w]
set count 0
dict for {name terms} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    puts $touched $name
    incr count
  }
}
close $touched
puts "ECO $mode: [expr {[cell_count $block] - $cells_before}] cells added, $count nets touched"

# TIMING AFTER REPAIR
# New and moved nets carry estimates here, the others their extracted wires.
report_worst_slack -min
report_worst_slack -max
report_tns -min

write_db $::env(ECO_OUTPUT)
