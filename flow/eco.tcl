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
# The router loads every wire, but only nets with guides are routed: the touched nets, and later the nets at
# markers. The router keeps the iteration limit of its first call for later calls in the same session, so each
# call states its own.
proc read_markers {report} {
  set markers {}
  set names {}
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set names {}
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend names $name
        }
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list $names $x1 $y1 $x2 $y2]
    }
  }
  close $file
  if {[llength $markers] != $count} {
    error "ECO $count markers in $report, of which [llength $markers] were read"
  }
  return $markers
}

# OPEN GUIDES
# Global routing can hold a new net to M1 and M2 where its pin sits beside a kept neighbour's pin access: on one
# database the rerouted net3192 shorted on M2 with a kept net for 16 passes at a pin where its old wire had used
# M3 and M4. A box given guides on every routing layer leaves the router that way out.
set units [$block getDbUnitsPerMicron]
set reach [expr {1 * $units}]
set routing_layers [lmap name {M2 M3 M4 M5 M6 M7} {[ord::get_db_tech] findLayer $name}]
proc open_guides {net left bottom right top} {
  foreach layer $::routing_layers {
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $left $bottom $right $top] 0
  }
}

# The touched nets get such boxes, 1 um wider than each of their pins.
set opened 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getGuides]] == 0} continue
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    open_guides $net [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
    incr opened
  }
}
puts "ECO $opened pins of touched nets get guides on M2 to M7 within 1 um"

# A kept net routed again gets its guides and rule back and loses its wire.
proc route_again {net} {
  global kept rules
  set name [$net getName]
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

# PIN ACCESS
# A new cell beside an untouched one can leave one of its pins without an access point, and the router then stops
# with DRT-1231 on a net that the repair never touched (g_lane[0].u_lane.stage_first_q[3]_reg/SE beside the first
# hold buffer of the sign-off database). The net at each such pin is routed again, with open guides at the pin, and
# the route starts again, at most five times.
proc route {iterations} {
  global block report reach
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set command [list detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1]
    set failed [catch {tee -variable output $command} message]
    if {!$failed} return
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      error "ECO detailed route stopped: $message"
    }
    foreach {line name} $pins {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO pin $name without access point is not on a net of the block"
      }
      set net [$iterm getNet]
      route_again $net
      set box [$iterm getBBox]
      open_guides $net [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
      puts "ECO pin $name has no access point: net [$net getName] routed again"
    }
  }
  error "ECO detailed route still stops on pin access after five attempts"
}

set_routing_layers -signal M2-M7 -clock M2-M7
file mkdir $build/reports
set report $build/reports/eco_route_drc.rpt
route 3

# MARKER ROUNDS
# A marker left after these passes sits at a kept net, which the router cannot move while it has no guides. In
# the first round the nets at each marker get their guides and rules back, lose their wires and get open guides
# within 1 um of the marker; the second round takes in, too, the kept signal nets whose guides pass within 1 um.
for {set round 1} {$round <= 2} {incr round} {
  set markers [read_markers $report]
  if {[llength $markers] == 0} break
  set again {}
  set widened {}
  foreach marker $markers {
    lassign $marker sources x1 y1 x2 y2
    set left [expr {round($x1 * $units) - $reach}]
    set bottom [expr {round($y1 * $units) - $reach}]
    set right [expr {round($x2 * $units) + $reach}]
    set top [expr {round($y2 * $units) + $reach}]
    foreach name $sources {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend again $name
      lappend widened [list $net $left $bottom $right $top]
    }
    if {$round < 2} continue
    dict for {name guides} $kept {
      if {[[$block findNet $name] getSigType] eq "CLOCK"} continue
      foreach saved $guides {
        lassign $saved layer via_layer x_min y_min x_max y_max
        if {$x_min <= $right && $x_max >= $left && $y_min <= $top && $y_max >= $bottom} {
          lappend again $name
          break
        }
      }
    }
  }
  set again [lsort -unique $again]
  if {[llength $again] == 0} {
    error "ECO [llength $markers] markers in $report name no signal net"
  }
  foreach name $again {
    route_again [$block findNet $name]
  }
  foreach item $widened {
    open_guides {*}$item
  }
  puts "ECO marker round $round: [llength $markers] markers, [llength $again] nets routed again"
  route 8
}

# FULL SEARCH
# Markers left after both rounds go to the router's own search and repair over every net, as in the detailed
# route stage: the kept nets get their guides and rules back and keep their wires as the starting point. This
# reroutes more than the touched nets, and the log says so.
set markers [read_markers $report]
if {[llength $markers] > 0} {
  puts "ECO [llength $markers] markers after the marker rounds: every net goes back to the router"
  dict for {name guides} $kept {
    restore_guides [$block findNet $name] $guides
  }
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  set kept [dict create]
  set rules [dict create]
  route 64
  set markers [read_markers $report]
}
if {[llength $markers] > 0} {
  puts "ECO [llength $markers] markers remain"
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
