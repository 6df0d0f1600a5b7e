set_thread_count $::env(FLOW_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(ECO1_DEF)
set block [ord::get_db_block]

# NETS TO ROUTE
# The touched nets, and the kept nets that an earlier round named in a marker or a pin without access.
set routed [dict create]
foreach path $::env(ECO1_NETS) {
  set file [open $path]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set routed $name 1
    }
  }
  close $file
}
puts "ECO1 route: [dict size $routed] nets to route"

# KEPT WIRES AS SPECIAL WIRES
# The detailed router computes pin access for every net that it routes and moves wires of every such net, so a kept
# net stays a routed net only in name. Every other net is made special, with its wire turned into special wires of
# the same shapes, so that the router takes those shapes as fixed metal and leaves their pins alone. This is done
# on a block read from DEF, because the router crashed on nets made special in the routed database itself.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $routed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set outline [$via getBBox]
        set origin_x [expr {[$box xMin] - [$outline xMin]}]
        set origin_y [expr {[$box yMin] - [$outline yMin]}]
        foreach via_box [$via getBoxes] {
          odb::dbSBox_create $swire [$via_box getTechLayer] [expr {$origin_x + [$via_box xMin]}] \
            [expr {$origin_y + [$via_box yMin]}] [expr {$origin_x + [$via_box xMax]}] \
            [expr {$origin_y + [$via_box yMax]}] NONE
        }
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO1 route: $held kept nets held as special wires"

# GLOBAL AND DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose
set report $::env(ECO1_REPORT)
set status [catch {detailed_route -output_drc $report -droute_end_iter 8 -verbose 1} message]

proc write_next {routed names} {
  set file [open $::env(ECO1_NEXT) w]
  puts $file [join [lsort [concat [dict keys $routed] $names]] \n]
  close $file
}

# PIN WITHOUT ACCESS
# A kept wire over a pin of a routed net can leave the pin no access point. The kept nets with metal on M1 to M3
# within 0.2 um of that pin are routed again in the next round.
if {$status} {
  puts "ECO1 route: detailed route stopped: $message"
  if {![regexp {Pin (\S+)/(\S+) does not have access point} $message -> inst_name pin_name]} {
    exit 2
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set units [$block getDbUnitsPerMicron]
  set margin [expr {round(0.2 * $units)}]
  set pin_box [$iterm getBBox]
  set near {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[[$box getTechLayer] getName] ni {M1 V1 M2 V2 M3}} continue
        if {[$box xMax] < [$pin_box xMin] - $margin || [$box xMin] > [$pin_box xMax] + $margin} continue
        if {[$box yMax] < [$pin_box yMin] - $margin || [$box yMin] > [$pin_box yMax] + $margin} continue
        lappend near [$net getName]
        break
      }
    }
  }
  set near [lsort -unique $near]
  puts "ECO1 route: kept nets near $inst_name/$pin_name: $near"
  write_next $routed $near
  exit 3
}

# MARKERS
# Each marker is printed with its rule, layer, box and nets. Kept nets that a marker names are routed again in
# the next round.
set markers 0
set named {}
set file [open $report]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^violation type: (.*)$} $line -> rule]} {
    incr markers
    set sources {}
  } elseif {[regexp {^srcs: (.*)$} $line -> text]} {
    foreach source [split $text " "] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend sources $name
      }
    }
  } elseif {[regexp {^bbox = (.*) on Layer (\S+)} $line -> box layer]} {
    puts "ECO1 marker: $rule on $layer at $box, nets $sources"
    foreach name $sources {
      if {![dict exists $routed $name] && $name ni {VDD VSS}} {
        lappend named $name
      }
    }
  }
}
close $file
set named [lsort -unique $named]
puts "ECO1 route: $markers markers, [llength $named] kept nets named in them"
write_next $routed $named
write_def $::env(ECO1_ROUTED)
