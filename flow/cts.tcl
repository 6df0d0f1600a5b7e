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

# REGISTER FILE CLOCKS
# The tree builder would put the nine macros on a tree of their own, clocked well before the flops around them.
# Their clock pins are taken off the net here and hung on the register tree once it exists.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    [$inst findITerm rclk] disconnect
    [$inst findITerm wclk] disconnect
  }
}

# TREES
# One BUFx12 tree for each clock. Gated branches are balanced level by level against the free ones, and each clock
# gate's own subtree delay counts in its insertion delay.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# REGISTER TREE LEAVES
# A leaf net is driven by a tree buffer that is reached from the port through buffers alone and clocks flops.
proc tree_leaves {block port} {
  set leaves {}
  set pending [list [$block findNet $port]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDFH* $master]} {
        incr flops
      }
    }
    if {$flops > 0 && [llength [$net getBTerms]] == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each macro gets its own BUFx12 beside its clock pins, driven from the same net as the nearest leaf buffer, so
# that it sits at the depth of the flops around it without loading their leaf.
set leaves [tree_leaves $block clk_core]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  lassign [[$inst findITerm rclk] getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    lassign [[net_driver $net] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[net_driver $best] getInst]

  set index [incr macro_buffers]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$inst findITerm rclk] connect $net
  [$inst findITerm wclk] connect $net

  # Beside the pin edge; legalization moves it onto a site.
  set box [$inst getBBox]
  set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - 3000 : [$box xMax] + 2000}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "MACROCLOCK %s beside %s, %.1f um away" [$inst getName] [$leaf_buffer getName] \
    [expr {$best_distance / 1000.0}]]
}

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
