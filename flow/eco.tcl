source $::env(FLOW_DIR)/load.tcl
read_db $build/eco_shift.odb
set block [ord::get_db_block]

# WIRES OF TOUCHED NETS
# The hold sessions list every net whose pins, cells or cell positions changed. The incremental global route
# drops most of their wires already, and any that are left go here.
proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set names {}
foreach mode {func shift} {
  set list [open $build/eco_nets_$mode.txt]
  lappend names {*}[split [string trim [read $list]] \n]
  close $list
}
set names [lsort -unique $names]
puts "ECO [destroy_wires $block $names] wires destroyed on [llength $names] touched nets"

# GUIDES OF ROUTED NETS
# With the old guides left on every net, track assignment took up all 70,000 nets again. Only the nets without
# wires keep their guides.
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  }
}
puts "ECO $kept routed nets keep their wires"

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M2-M7
file mkdir $build/reports
detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1

# NETS AT REMAINING MARKERS
# A marker the router keeps through its passes is cleared by routing the nets at it again alone.
proc marker_nets {block report} {
  set names {}
  set markers [open $report]
  while {[gets $markers line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          set source [string range $source 4 end]
        }
        if {[$block findNet $source] ne "NULL"} {
          lappend names $source
        }
      }
    }
  }
  close $markers
  lsort -unique $names
}

for {set round 1} {$round <= 2} {incr round} {
  set names [marker_nets $block $build/reports/eco_route_drc.rpt]
  if {[llength $names] == 0} break
  puts "ECO marker round $round: nets [join $names { }]"
  destroy_wires $block $names
  detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1
}

write_db $build/eco.odb
