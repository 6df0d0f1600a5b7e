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

    # A gate that global placement left more than 20 um from its register file goes beside the clock pin. In the
    # revision's second attempt bank 4's read gate stood 42.7 um away, and its pin's slew at the typical corner
    # reached 59.1 ps after routing, against the limit of 60 ps and 45 ps at the other banks. The repair stage
    # then times the longer enable.
    set pin_box [[$inst findITerm $pin] getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    set gate_box [$gate getBBox]
    set distance [expr {abs([$gate_box xMax] - $pin_x) + abs([$gate_box yMin] - $pin_y)}]
    if {$distance > 20000} {
      if {$pin_x - [[$inst getBBox] xMin] < [[$inst getBBox] xMax] - $pin_x} {
        $gate setLocation [expr {$pin_x - [$gate_box getDX] - 2000}] $pin_y
      } else {
        $gate setLocation [expr {$pin_x + 2000}] $pin_y
      }
      puts [format "MACROCLOCK %s moved %.1f um to its pin" [$gate getName] [expr {$distance / 1000.0}]]
    }
  }
}

# TREES
# One BUFx12 tree for each clock. Gated branches, the register files' gates among them, are balanced level by level
# against the free ones, and each clock gate's own subtree delay counts in its insertion delay.
# The builder's dummy loads (646 of them on the freeze placement) left the skew at the register and macro pins at
# 95.7 ps against 93.0 ps without them, so none are added.
# Leaf clusters of up to 30 sinks within 80 um, against the builder's default of about 11 sinks a leaf in 1.0, cut
# the clock drivers from 980 to 610 and the tree's power at the workload activity from 6.8 to 4.8 mW on 1.0's
# placement, with the typical slew at the register pins estimated at 56.6 ps before routing (38.8 ps routed in 1.0,
# 54.4 ps estimated).
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 \
  -balance_levels -repair_clock_nets -dont_use_dummy_load

# LONG LEAVES
# A leaf whose sinks span more than 80 um (half perimeter) is split across the longer side, and each half gets its
# own buffer at its centre, driven from the same parent net. In the revision's second attempt the one such leaf,
# 30 sinks over 71 by 29 um, reached 66.8 ps of slew at the typical corner after routing, against the limit of
# 60 ps and 42.8 ps for the next leaf.
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [$box xMin] [$box yMin]]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$driver eq "" || $width + $height <= 80000} {
    continue
  }

  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set buffer [odb::dbInst_create $block $leaf_master "clock_split_$split_count"]
  set split_net [odb::dbNet_create $block "clock_split_net_$split_count"]
  incr split_count
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $split_net
  foreach sink [lrange $sinks $half end] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $split_net
  }

  foreach {inst group} [list $driver [lrange $sinks 0 [expr {$half - 1}]] $buffer [lrange $sinks $half end]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "CLOCKLEAF %s split, %d sinks over %.1f by %.1f um" [$net getName] [llength $sinks] \
    [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
}
puts "CLOCKLEAF $split_count leaves split"

# LEGALIZATION
detailed_placement

# GATED BRANCHES
# The builder leaves gated branches early, which costs that much setup on every path from a free flop into them. On
# the revision's first placement the lanes' main gates reached their flops 10 to 46 ps before the free-running
# flops, and ingest's first-stage gates (70 flops each) up to 67 ps. A BUFx4 ahead of a gate's CLK pin delays its
# whole branch by about 26 ps, so a gate whose branch is more than 15 ps early gets one, up to three rounds. The
# register files' gates, with one sink each, keep their branch.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_count 0

proc clock_gate_of {pin} {
  set net [get_nets -of_objects $pin]
  for {set level 0} {$level < 40} {incr level} {
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $drivers] == 0} {
      return free
    }
    set driver [get_cells -of_objects [lindex $drivers 0]]
    if {[string match ICG* [get_property $driver ref_name]]} {
      return [get_full_name $driver]
    }
    set inputs [get_pins -of_objects $driver -filter "direction==input"]
    if {[llength $inputs] == 0} {
      return free
    }
    set net [get_nets -of_objects [lindex $inputs 0]]
  }
  return free
}

proc branch_means {} {
  array set total {}
  array set count {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [get_full_name $pin]
    if {![info exists ::branch_of($name)]} {
      set ::branch_of($name) [clock_gate_of $pin]
    }
    set gate $::branch_of($name)
    if {![info exists count($gate)]} {
      set count($gate) 0
      set total($gate) 0.0
    }
    incr count($gate)
    set total($gate) [expr {$total($gate) + [get_property $pin arrival_max_rise]}]
  }
  set means {}
  foreach gate [lsort [array names count]] {
    lappend means $gate [expr {$total($gate) / $count($gate)}] $count($gate)
  }
  return $means
}

proc delay_branch {gate} {
  set block [ord::get_db_block]
  set icg [sta::sta_to_db_inst [get_cells $gate]]
  set clock_pin [$icg findITerm CLK]
  set upstream [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $::delay_master "clock_delay_$::delay_count"]
  set net [odb::dbNet_create $block "clock_delay_net_$::delay_count"]
  incr ::delay_count
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  set box [$icg getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

for {set round 1} {$round <= 3} {incr round} {
  set means [branch_means]
  set free_mean [lindex $means [expr {[lsearch -exact $means free] + 1}]]
  set delayed 0
  foreach {gate branch_mean flops} $means {
    if {$gate eq "free" || $flops < 16} {
      continue
    }
    set early [expr {$free_mean - $branch_mean}]
    puts [format "CLOCKSKEW round %d %s flops %d mean %.1f ps, %.1f ps before the free flops" $round $gate $flops \
      $branch_mean $early]
    if {$early > 15.0} {
      delay_branch $gate
      incr delayed
    }
  }
  if {$delayed == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "CLOCKSKEW $delay_count delay buffers ahead of clock gates"

# CLOCK CELLS HELD
# The legalization of the shift repair moved 957 of the 1,039 clock drivers by up to 3 um, which moved arrivals by
# up to 21 ps after the functional repair had timed them. Every cell that drives a clock net stays where it is from
# here on.
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
      incr held
    }
  }
}
puts "CLOCKSKEW $held clock drivers held in place"

check_placement -verbose
global_connect

write_db $build/cts.odb

# TREE REPORTS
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
