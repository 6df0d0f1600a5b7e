source $::env(FLOW_DIR)/corners.tcl
read_db $build/detail_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7

# CLOCK WIRE MODEL
# The trunks are routed on M5 and above, whose resistance is well under the platform's default clock estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# REGISTER FILE CLOCK GATES
# Each macro clock pin is the only load of its own clock gate and carries 25 fF. The wrapper's ICGx1 would give it
# about 180 ps of slew at the typical corner, so these gates are sized to ICGx5 (about 45 ps). Legalization below
# places the larger cells.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set gate [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    $gate swapMaster $gate_master
    puts "MACROCLOCK [$inst getName]/$pin gated by [$gate getName]"
  }
}

# TREES
# One BUFx12 tree for each clock. Gated branches, the register files' gates among them, are balanced level by level
# against the free ones, and each clock gate's own subtree delay counts in its insertion delay.
# The builder's dummy loads (646 of them on the freeze placement) left the skew at the register and macro pins at
# 95.7 ps against 93.0 ps without them, so none are added.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

write_db $build/cts.odb

# TREE REPORTS
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -setup -scenes $corner -digits 1
}

# LATENCY AT THE SINKS
# Register and macro clock pins only, so the clock gates' own early pins do not count as skew.
file mkdir $build/reports
set summary [open $build/reports/clock_tree.txt w]
foreach clock {clk_core clk_ring} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set line [format "%s sinks %d latency min %.1f mean %.1f max %.1f skew %.1f ps (slow corner)" $clock [llength $arrivals] \
    [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  puts "CLOCKTREE $line"
  puts $summary $line
}
close $summary
