source $::env(FLOW_DIR)/load.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set list [open $::env(ECO_NETS)]
set names [lsort -unique [split [string trim [read $list]] \n]]
close $list
if {[llength $names] == 0} {
  puts "ECO nothing to route"
  write_db $::env(ECO_OUTPUT)
  exit
}

# WIRES OF TOUCHED NETS
# The repair session lists every net whose pins, cells or cell positions changed and gave each of them guides.
# Its incremental global route already drops the wires of most of them, and any that are left go here.
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "ECO $destroyed wires destroyed on [llength $names] touched nets"

# GUIDES OF KEPT NETS
# The router rips up and routes again every net that has guides, so the nets that keep their wires lose their
# guides for the detailed route and get them back afterwards.
proc save_guides {net} {
  lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
  }
}
proc restore_guides {net guides} {
  foreach saved $guides {
    lassign $saved layer via_layer x_min y_min x_max y_max congested jumper connected
    set box [odb::new_Rect $x_min $y_min $x_max $y_max]
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}
set kept [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set kept [$net getName] [save_guides $net]
  $net clearGuides
}
puts "ECO [dict size $kept] routed nets keep their wires"

# RULES OF KEPT NETS
# A kept clock net with its non-default rule reads as spacing markers against the M1 and M2 rails (177 in one
# pass), although sign-off, which holds such nets to the default spacing, finds none. Kept nets are routed with
# the default rule and get their own back afterwards.
set rules [dict create]
dict for {name guides} $kept {
  set net [$block findNet $name]
  if {[$net getNonDefaultRule] eq "NULL"} continue
  dict set rules $name [$net getNonDefaultRule]
  $net setNonDefaultRule NULL
}
puts "ECO [dict size $rules] kept nets lose their non-default rule for the route"

# DETAILED ROUTE
# Two passes route the touched nets. Markers left after them sit at kept nets, which the router cannot move while
# they have no guides, so the nets at them get their guides and rules back, lose their wires and are routed again.
proc marker_nets {block report} {
  set names {}
  set markers 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {![regexp {^net:(.*)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend names $name
        }
      }
    }
  }
  close $file
  set names [lsort -unique $names]
  if {$markers > 0 && [llength $names] == 0} {
    error "ECO $markers markers in $report name no signal net"
  }
  return $names
}

set_routing_layers -signal M2-M7 -clock M2-M7
file mkdir $build/reports
set report $build/reports/eco_route_drc.rpt
detailed_route -output_drc $report -droute_end_iter 1 -verbose 1

for {set round 1} {$round <= 2} {incr round} {
  set names [marker_nets $block $report]
  if {[llength $names] == 0} break
  foreach name $names {
    set net [$block findNet $name]
    if {[dict exists $kept $name]} {
      restore_guides $net [dict get $kept $name]
      dict unset kept $name
    }
    if {[dict exists $rules $name]} {
      $net setNonDefaultRule [dict get $rules $name]
      dict unset rules $name
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO marker round $round: [llength $names] nets routed again"
  detailed_route -output_drc $report -verbose 1
}
set names [marker_nets $block $report]
if {[llength $names] > 0} {
  puts "ECO markers remain on [llength $names] nets"
  exit 1
}

# GUIDES AND RULES BACK
dict for {name guides} $kept {
  restore_guides [$block findNet $name] $guides
}
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}

write_db $::env(ECO_OUTPUT)
